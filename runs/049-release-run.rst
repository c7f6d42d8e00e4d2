Run 049: the release run on run 048's result
============================================

``signoff run signoff/bime.toml -D flow=build/flow --out build/signoff/release -j 8 --release``
ran in the clean clone of run 048 (e21313f), on the layout, views and netlists that make signoff
had just built there, with the runs/signoff.csv that run 048 recorded. It took 88 minutes.

::

    PASS  rebuilt      10 of 10 items passed, 112 s
    PASS  bench        18 of 18 items passed, 142 s
    PASS  slack        66 of 66 items passed, 1026 s
    PASS  drc          3 of 3 items passed, 3038 s
            note: the deck ran on 111 of the die's 551 windows; --seed draws others
    PASS  mutants      2 of 2 items passed, 3143 s
    PASS  exceptions   3 of 3 items passed, 5253 s
    PASS  clocks       24 of 24 items passed, 5254 s
    PASS  sdc          32 of 32 items passed, 5260 s
    PASS  constrained  26 of 26 items passed, 5263 s
    PASS  goals        2 of 2 items passed, 0 s
    PASS  record       35 of 35 items passed, 0 s
    SIGNOFF PASS bime: 30 passed; not applicable: frozen, antenna, levels, faults

The release bars pass, and the figures agree with those that run 048 recorded. Sign-off does not
judge the project's own pending row, lookup-latency, so this verdict says nothing about the
lookup bound, which the requirements set at five cycles and the block misses in the collide and
random runs. Release 1.0 is therefore not declared. The requirements let a release go on past a
missed target only once three different, well-founded attempts have missed it, and the records
hold one design of the lookup pipeline with its derivation, not three attempts.
