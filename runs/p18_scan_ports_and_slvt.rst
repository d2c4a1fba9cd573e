Scan port timing, port buffers and the SLVT share (p17, p18)
============================================================

Sign-off of p16 failed two checks that the flow had not seen. Its functional mode times the scan inputs
against the SI pins and the last flops against ``scan_out`` at 1 GHz, although ``scan_en`` is held low,
because the scan flops' setup and hold checks on SI carry no condition::

  fail setup/func/SS: -0.10261 ns (at least 0), scan_in[1] to u_readout.forward_data[11]$_DFF_P_/SI;
       8 of 6825 endpoints miss, by 0.5377 ns in all
  fail port_buffers: 12 ports meet logic with no buffer or pad between: bcast_in_valid, pos_y,
       rdo_in_done, rdo_in_sat[0], rdo_in_sat[2] and 7 more

The flow had given every scan port two cycles for setup. Only ``scan_en`` keeps them now, since the
functional mode holds it constant. The clock stage puts a buffer on every input after the tree is built.

The scan inputs then bind. Their input delays (700 ps late, -40 ps early, against the mean register
arrival) leave each chain's first flop a window of about 100 ps of delay at FF for hold and 230 ps at SS
for setup, and the delay cells that fill it scale by about two between the corners. In p17 the repairs on
the global routes met both by swapping cells to SLVT, which rose from 17% after the tree to 31%, over the
quarter that the specification allows. In p18 those repairs may not choose SLVT, and the repair on
extracted wires may again. The share fell to 9.5%, because the repairs also resized SLVT cells back.

=====  ==============================  ==========  ==========  ==========  ===========  ===========
Run    Setting                         Setup SS    Hold SS     Hold FF     SLVT         Hold cells
=====  ==============================  ==========  ==========  ==========  ===========  ===========
p16    scan ports two cycles           +12.1       +26.5       +11.5       20.3%        3.6%
p17    scan ports one cycle, buffers   +0.5        n/a         +0.1        31.0%        3.3%
p18    p17, SLVT barred on global      -2.5        +22.9       +1.6        9.5%         3.2%
=====  ==============================  ==========  ==========  ==========  ===========  ===========

Figures are the flow's, on its own extraction, in ps. In p18 the one path that misses setup is
``scan_in[7]`` to ``g_lane[1].u_lane.stage4_top[23]``, by 2.5 ps, and the paths that start at no scan
port meet setup by 6.0 ps. The least hold slack at FF, 1.6 ps, is on ``scan_in[5]`` to its first flop.
The tree is unchanged from p16: 258.9 to 297.3 ps from the clock pin at SS, with 38.4 ps of skew at SS
and 29.8 ps at FF. The SRAM inputs meet hold by 19.1 ps at FF. The route has no violation.

The scan input window is set by the constraints, and the chains' first flops lie up to half a band away
from their pins, which the floorplan places at the middle of each band. Not yet tried: pins at each
chain's first and last flop, as the top already does, or a scan input budget that holds in both modes.

Sign-off's check of p18 (``--only slack,electrical``) passed slack, with 11.1 ps of setup and 3.1 ps of
hold, and still found seven outputs driven by logic (``rdo_out_done`` and ``rdo_out_sat``). In p19 the clock
stage buffers the outputs too, and both checks pass:

=====  ============  ============  =====  ==========  =====  ==============  =============
Run    Flow setup    Flow hold FF  SLVT   Hold cells  DRC    Sign-off setup  Sign-off hold
=====  ============  ============  =====  ==========  =====  ==============  =============
p18    -2.5          +1.6          9.5%   3.2%        0      +11.1           +3.1
p19    +1.5          -1.9          8.8%   3.0%        0      +11.7           +0.08
=====  ============  ============  =====  ==========  =====  ==============  =============

The hold margin of p19 is thin. Its worst hold path in sign-off is ``scan_in[3]`` to its chain's first flop
at FF, and the flow's own extraction reads it 2 ps short. Insertion delay at SS is 260.3 to 307.5 ps, with
47.2 ps of skew at SS and 34.1 ps at FF, and the SRAM inputs meet hold by 21.1 ps at FF.
