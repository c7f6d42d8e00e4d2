Run 047: make signoff from a clean clone, layout of run 042
===========================================================

``make signoff SIGNOFF_RECORD=--record`` ran in a fresh clone of 1b3bec1, the commit that carried
the layout of run 042. The flow rebuilt that layout, make views built every view (the scan
description's tracer passed this time), and the whole sign-off and the project's checks ran to the
end, in 126 minutes of wall time on 15 cores. The sign-off run alone took 109 minutes, most of it
in the timing audit (exceptions, clocks, sdc and constrained reported after 6,535 to 6,554 s).

Sign-off's verdict:

::

    PASS  exceptions   3 of 3 items passed, 6535 s
    PASS  clocks       24 of 24 items passed, 6538 s
    PASS  sdc          32 of 32 items passed, 6551 s
    PASS  constrained  26 of 26 items passed, 6554 s
            note: timed by set_max_delay alone, with no port budget: cfg_rst_n, lclk_rst_n, mclk_rst_n
    PASS  goals        2 of 2 items passed, 0 s
    N/A   record       33 figures were written to runs/signoff.csv, not compared
    figures: ... setup_slack_ns=0.047645 hold_slack_ns=0.003615 ... power_mw=161.08 ...
    SIGNOFF PASS bime: 29 passed; not applicable: frozen, antenna, levels, faults, record

The other 23 checks passed with the figures of run 044. make signoff still failed, on
make check-clocks:

::

    MISS mclk capture SS: insertion 339.7 ps (limit 350), skew 66.5 ps (limit 80), registers 45.6 ps, SRAMs 35.9 ps early

That check still had the skew count that runs 045 and 046 corrected. With the corrected count the
same layout has 87.7 ps of mclk skew at SS, over the requirements' 80 ps, so this layout misses a
requirement that sign-off does not measure, on top of the project's insertion aim. The layout of
run 046 replaces it, and this run's runs/signoff.csv was not committed.
