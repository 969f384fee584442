Run of 84e706f over the kept build of the run of 2de58bf
========================================================

The whole run of 2de58bf was stopped in its top's ECO round, in the route
session (runs/2026-12-26-run-2de58bf.rst). Commit 84e706f makes the top run
the finishing step (scripts/eco_vt_finish.tcl) before its round as well as
after it, since on a copy of that run's routed top the step's flavor swaps
alone had met setup and hold (runs/2026-12-26-finishing-step.rst).

``make signoff NUM_CORES=12`` ran at 16:55 in a clean clone of 84e706f whose
build folder was a copy of the run of 2de58bf's (dates kept). Every content
stamp of that folder matched the checkout, so make redid only what 84e706f
changed or what the stopped run had not built: the partition's finishing
step, the top's final stage with its finishing steps and round, the top's
GDS, both sign-off runs, the hand-off views, the own checks and the reports.
Synthesis, placement, clock tree, global and detailed route of both levels
are those of the run of 2de58bf. At 18:09, before the top's sign-off had
started, the checkout was moved to 9f8aa2e, which removes the pending rows
gf_rx:slack and gf_rx:electrical and changes documents only. The top's
sign-off and everything after it ran at 9f8aa2e.

Timeline (build folder dates)::

  partition  17:04 finishing step (nothing to mend)   17:04 to about 17:35 sign-off
  top        17:05 final stage from the routed database of 2de58bf
             17:41 finishing step before the round: probe, swaps, final report (17:45)
             17:57 round's probe (nothing to repair)   18:20 finishing step after it (nothing to mend)
             18:21 GDS   then sign-off

The partition
-------------

The finishing step's probe read setup +3.694 ps and hold +5.782 ps and
passed every timing item, so the step swapped nothing. Its sign-off::

  OPEN  size         1 of 2 items passed
  SIGNOFF OPEN gf_chan (not signed off): 26 passed; open: size; not applicable: frozen, macros, antenna, rebuilt, levels, faults, record

the verdict and figures of the run of 2de58bf.

The top
-------

The flow's final stage, redone from the routed database of 2de58bf, gave
the database of that run's probe, and the finishing step's probe read what
that probe had read::

  OPEN  slack        42 of 45 items passed
        fail setup/func/SS: -0.001307 ns ... 2 of 14584 endpoints miss
        fail hold/func/FF: -0.008193 ns ... 20 of 14584 endpoints miss
        fail hold/shift/FF: -0.008193 ns ... 20 of 13244 endpoints miss

with no slew pin. The func session swapped the 20 cells of the by-hand
trial (17 scan flops from L to R, one INVx8 from L to R, one OA211x2 from SL
to L, one BUFx3 from L to SL)::

  finish func before: setup -0.0013 ns at SS, hold -0.0082 ns at FF, 0 slew and 0 capacitance violations
  finish func after: setup 0.0001 ns at SS, hold 0.0007 ns at FF, 0 slew and 0 capacitance violations
  finish shift: 0 cells changed flavor

The round's probe then read::

  figures: period_ns=0.9042 setup_slack_ns=0.000106 hold_slack_ns=0.000722 ...
  eco gf_rx: nothing to repair

and the finishing step after the round had nothing to mend. No wire of the
routed database changed.

The top's sign-off (checkout at 9f8aa2e, 18:21 to about 19:05)::

  OPEN  size         1 of 2 items passed
        fail cells: 33500 cells (at most 24750), buffers and ties aside; 16500 planned
  PASS  electrical   13 of 13 items passed
  PASS  slack        45 of 45 items passed
  PASS  drc          3 of 3 items passed, 2638 s
  OPEN  levels       0 of 1 items passed
        fail gf_chan: build/signoff/gf_chan/report.json says OPEN [open: listed at the block's level]
  figures: ... power_mw=126.96 period_ns=0.9042 setup_slack_ns=0.000106 hold_slack_ns=0.000722 timed_endpoints=28194 ...
  SIGNOFF OPEN gf_rx (not signed off): 27 passed; open: size, levels; not applicable: frozen, antenna, rebuilt, faults, record

So the top meets setup, hold, slew and capacitance at every corner and mode
in sign-off's own timing, and every check but size passes. levels is open
only because the partition's verdict is OPEN on size. The drc deck ran on
287 of the top's 1,431 windows, as in earlier runs.

Figures
-------

========================== ================== ===================
item                       before (probe)     after the swaps
========================== ================== ===================
setup, SS                  -1.307 ps (2)      +0.106 ps
hold, FF                   -8.193 ps (20)     +0.722 ps
slew pins                  0                  0
cells changed              0                  20 (flavor only)
========================== ================== ===================

Own checks and reports
----------------------

The project's checks ran after both sign-off runs. Utilization (58.6% and
52.0%), SLVT share (gf_chan 23.4%, gf_rx 15.6%, chip 22.3%), lane latency
(21.18 core cycles at most), the Gray buses (164.6 ps at most, spread 55.0
ps), scan enable, the scan shift simulation (``SCAN PASS``, 19 chains at the
top and 4 in the partition), the reset simulations of the RTL and both
netlists (``RESET PASS``) and the static drop report (0.80% at most at a
partition position, both levels together) pass. The hand-off views were
written and read back (gf_chan setup +3.7 ps and hold +23.1 ps, gf_rx setup
+0.1 ps and hold +15.5 ps, at SS in mode func). Two checks fail, and make
signoff ended with an error for them::

  func   slow   setup  core_clk         -29.8      -299.6       31  FAIL
  flat timing: FAIL
  core_clk     30444        719.4    595    124.3    100  FAIL
  clock tree: FAIL

The flat func session at SS misses setup on paths from the partitions'
outputs into the top's lockstep logic. On the worst one the flat session
times the launch 30.1 ps later than sign-off's timing, which sees the
partition through its timing model, while the capture clock is the same in
both::

  flat       846.3 ^ u_chan0/output2701/Y (BUFx2_ASAP7_75t_L)
             970.2 ^ u_lockstep/place9582/Y (BUFx3_ASAP7_75t_SL)
             -29.8   slack (VIOLATED)
  sign-off   881.4 ^ u_chan0/rx_state[1] (gf_chan)
             940.1 ^ u_lockstep/place9582/Y (BUFx3_ASAP7_75t_SL)
              0.0001 slack (MET)

The partition's output buffer drives 34 fF of top wire to the lockstep, and
the difference lies in the delay over that wire. Func hold passes flat at
both corners (+15.5 ps at SS, +0.7 ps at FF), and mode shift passes (hold
+24.9 ps at SS, +2.3 ps at FF). The core_clk tree improved from 848.6 ps and
193.9 ps of skew (run of f0bba31) to 719.4 ps and 124.3 ps with the gate
clones and the moved clock ports, and still misses 595 ps and 100 ps.

What did not run
----------------

The run did not redo synthesis, placement, clock tree or routing, which
are those of the run of 2de58bf on the same inputs. No run has yet built
84e706f from an empty build folder.
