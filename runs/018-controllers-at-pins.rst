Run 018 and 019: clock controllers held at their pins (not kept)
================================================================

Run 018 held the cells of both controllers in a region at the middle of their edges, beside the
clock pins, as the plan first placed them. The controllers' flops then saw 10 ps of slew, and
insertion fell (mclk 280.7 ps in func and 318.0 ps in capture, lclk 167.8 and 202.4 ps, at SS),
but the new mclk tree had no ungated net in time near several SRAMs. clock_finish.tcl put the
SRAM clock pins from 97 ps before to 46 ps after the register mean, and the skew came to
129.4 ps against 80 ps. A step that chained up to three buffers ahead of an early SRAM buffer,
and let the search reach any distance, made it worse (up to 241 ps late, from long unbuffered
wires) and was dropped.

Run 019 held only the lclk controller at its pin. The mclk controller stayed where the placer
put it, but the mclk tree of the new placement still spread the SRAM clock pins from 73 ps
early to 24 ps late::

    MISS mclk capture SS: insertion 337.5 ps (limit 350), skew 105.3 ps (limit 80)
    PASS lclk capture SS: insertion 215.0 ps (limit 350), skew 39.9 ps (limit 80)

Neither placement was kept. Run 021 leaves placement as in run 016 and buffers the lclk
controller where it is.
