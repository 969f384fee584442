Flat setup mended by flavor swaps (trial of 2026-12-26, on a copy)
=================================================================

In the run of 84e706f the top meets sign-off's timing, but the project's
flat timing misses setup in mode func at SS by 29.8 ps on 31 endpoints, all
on paths from the partitions' outputs into u_lockstep
(runs/2026-12-26-run-84e706f.rst). Sign-off times the partition through
its timing model and reads these paths 30 ps earlier, so the finishing
step, which reads sign-off's timing, does not see the miss. This trial
mends them in a flat session and checks the result with sign-off and the
project's own checks, on a copy of that run's routed top. Nothing of it is
in make signoff.

The session
-----------

runs/2026-12-26-flat-swaps.tcl was run after the setup of the flat func
session at SS (the first 116 lines of scripts/flat_timing.tcl at e2852b2:
both netlists, both levels' SPEF, the top's func constraints). For each
core_clk endpoint under 0 ps it walks the worst path and tries the top's own
cells on it (never a partition's), R or L to SL, keeping a swap when the
endpoint's slack grows. It stops when no endpoint misses. It looked at
neither hold nor slew, which were checked afterwards. Its messages scale
the session's slacks, which are already in ps, by 1,000 once more, so
their figures are in fs::

  trial before: core_clk setup -29827.5 ps
  trial: u_lockstep/_0700_ AND3x2_ASAP7_75t_L -> AND3x2_ASAP7_75t_SL (u_lockstep/rx_pop[0]$_SDFF_PN0_/D -29827.5 -> -17231.7 ps)
  ...
  trial: u_lockstep/_0854_ AND2x2_ASAP7_75t_R -> AND2x2_ASAP7_75t_SL (u_lockstep/rx_pop[0]$_SDFF_PN0_/D -5.1 -> 30.6 ps)
  trial after: core_clk setup 30.6 ps, hold 15489.8 ps, 9 swaps

The session then ended with a segmentation fault, before the per-clock
lines that follow in the script or at its exit (not traced), after the
swap list had been written. The session at FF ended the same way.

Nine cells of u_lockstep changed flavor: _0700_ (AND3x2), _0730_ and _0769_
(NAND2x1), _0839_ (OA21x2), _0935_ (OR5x1), _0854_ (AND2x2), place9583
(BUFx3), place7889 and place7726 (BUFx2). The flat session at FF with the
same swaps read core_clk hold at +0.72 ps, as before them.

The copy
--------

The swaps were written into a copy of the top's final database of the run
of 84e706f (an OpenROAD session changing each instance's master, which
moves no cell and no wire), followed by the flow's final report and GDS
(do-6_final.sdc, do-6_report, do-gds). The project's flat checks then ran
on it with the partition of that run, and sign-off ran on it in a clean
clone of e2852b2 with the partition's views and sign-off folder of that run.

================================ ================ ================
item                             run of 84e706f   copy with swaps
================================ ================ ================
flat func setup, SS              -29.8 ps (31)    +0.0 ps
flat func hold, SS / FF          +15.5 / +0.7 ps  +15.5 / +0.7 ps
flat shift hold, SS / FF         +24.9 / +2.3 ps  +24.9 / +2.3 ps
flat timing check                FAIL             PASS
SLVT cells at the top            6,212            6,221
sign-off slack (gf_rx)           45 of 45         45 of 45
sign-off electrical (gf_rx)      13 of 13         13 of 13
sign-off verdict (gf_rx)         OPEN (size)      OPEN (size)
================================ ================ ================

The copy's sign-off read setup +2.613 ps and hold +0.722 ps (+0.106 ps and
+0.722 ps in the run), and its verdict::

  PASS  slack        45 of 45 items passed
  PASS  electrical   13 of 13 items passed
  PASS  drc          3 of 3 items passed, 2277 s
  OPEN  levels       0 of 1 items passed
  PASS  record       16 of 16 items passed
  SIGNOFF OPEN gf_rx (not signed off): 28 passed; open: size, levels; not applicable: frozen, antenna, rebuilt, faults

The record check compared the copy's figures with runs/signoff.csv, which
this sign-off did not rewrite, and found them within its tolerances.

The worst flat path after the swaps is still u_chan0's rx_state[1] to
u_lockstep/rx_pop[0], now at exactly 0.0 ps, so the session left no
margin. The clock tree check fails on the copy as on the run (core_clk
719.4 ps and 124.3 ps of skew), since no clock cell changed.

Next
----

A finishing stage timed flat, with a setup margin, hold checked flat at FF
in the same stage and sign-off's timing check after it, would carry these
swaps into make signoff. It needs the netlists of both routed levels before
the top's GDS, which the own checks now write only after sign-off.
