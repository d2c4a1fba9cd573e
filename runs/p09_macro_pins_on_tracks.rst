Macro pins on the routing tracks (p09, t04)
===========================================

A check of pin access on the placed partition found no access point for 2,008 SRAM pins, and on the
placed top for 637 pins of the table SRAM and the FIFO register files::

  [ERROR DRT-0073] No access point for g_bank\[0\].u_bank.u_high.u_macro/wd_in[98] (fakeram_256x128).
  2008 pins have none ... pins of blocks lie on no track of their layer

The macros were placed at exact coordinates on the row grid (the SRAM row at y = 67.5 um), which put
their M4 pins between the M4 tracks, whose pitch is 48 nm. ``align_macro_pins`` now moves each macro
down by less than one track after it is placed, so that its first signal pin lies on a track, and fails
if any other pin does not. The SRAM row now starts at y = 67.2 um and the table SRAM at y = 118.512 um.
The partitions were already placed on a 0.432 x 2.16 um grid, which keeps their own pins on the top's
tracks.

After the change, pin access finds access points for every pin of both levels (53,258 in the
partition, 52,696 at the top).

=====  =====================  ========  ==========  ==========
Run    Level                  WNS ps    TNS ps      Overflow
=====  =====================  ========  ==========  ==========
p08    partition              -0.3      -0.3        139
p09    partition              7.9       0.0         311
t03    top                    -429.4    -48,105.0   0
t04    top                    -106.1    -7,769.6    2
=====  =====================  ========  ==========  ==========

p08 and p09 place the same netlist, so the differences in slack and overflow come from placement
starting from macros 0.3 um lower. They are within what a small change moves. Detailed routing has
not been run on either level.
