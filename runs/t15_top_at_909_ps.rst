Top closed at 909 ps (t15)
==========================

Run record s20 put the top's failing paths at 909 ps at the west input (``atom_valid`` into the atom FIFO,
-85.7 ps at sign-off, with five hold cells on the worst path), the weight generator (-76.9 ps), the entry
gates' enable from ``grid_ready`` (-64.7 ps) and the core registers into the coefficient table (-48.6 ps).
The top of t15 is built over partition p24, from a netlist synthesized at 909 ps (19,965 cells, 1.4% SLVT,
worst estimate +0.7 ps), on eight threads.

Changes against release 1.3's top
---------------------------------

- Repair aims 15 ps past zero at placement and after the clock tree, and the recovery of area after the tree
  keeps that margin (``repair_timing -recover_power 50 -setup_margin 15``). At 1 ns it gave slack back down to
  +10 ps, and the routed top then signed off at +5.3 ps.
- Sizing on the global routes aims 10 ps past zero.
- The ECO stage takes out the hold cells on paths under 10 ps of setup where every scene keeps 5 ps of hold
  without them. On release 1.3's routed top, timed at 909 ps, it took out 186 of 257 such cells, and with the
  sizing that follows took setup from -85.8 ps to -19.5 ps with hold at +13.0 ps (a trial on a copy). On
  t15 no path was under 10 ps, so it took out none.

A trial of the same flow over partition p23's views reached +11.9 ps after routing, 25,274 cells.

Result
------

==========================  ==================  ==================
Stage, 909 ps, flow         Setup at SS         Cells
==========================  ==================  ==================
placement, estimated wires  +18.6 ps            23,988
clock tree                  +5.3 ps             24,647
global route                +23.2 ps            24,720
detailed route              +26.2 ps            25,331
ECO and finish              +26.9 ps            25,331
==========================  ==================  ==================

Hold closed at +12.8 ps in the flow, with 1,036 hold cells (1.8% of the area, release 1.1 had 1,392), and SLVT is
17.7% of the cells. The worst path from ``atom_valid`` now meets with +26.9 ps, but still through four hold
cells (145 ps at SS), and its capturing flop is clocked 72 ps before the mean arrival that the input budget
counts from: the cause found in run s20, the spread of the FIFO's clock arrivals against the input's hold,
stays. The own checks at 1.1 GHz (``make own-checks OWN_GRADE_MHZ=1100``) passed on p24 and t15: flat setup
+13.2 ps at SS on a lane path of the partition, flat hold +36.6 ps at SS and +12.8 ps at FF, flat skew
58.7 ps at SS, clock pin to any flop 510.5 ps, tap spread 0.1 ps, SLVT 21.1% and 17.7%, and every neighbour
row met at SS and FF in both modes. The sign-off figures are in run record s21.
