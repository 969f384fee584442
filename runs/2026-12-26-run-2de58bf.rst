Whole run of 2de58bf
====================

``make signoff NUM_CORES=12`` started at 08:33 from a clean clone of commit
2de58bf into an empty build folder on a new machine, in one invocation. Its
inputs are those of the run of f415800 with the top's repair margins at
global route (15c42b3) and the locked limits that carry the planned cell
counts (2de58bf). The machine was shared with synthesis and placement trials
(runs/2026-12-26-size-trials.rst), the finishing step's trial
(runs/2026-12-26-finishing-step.rst) and two CI runs, all at 4 threads or
fewer; the run itself was not touched (its checkout was moved to a later
commit for some minutes and put back at 2de58bf before any of its later
steps had read its makefiles).

Timeline (build folder dates)::

  partition  08:36 synthesized   08:54 placed   09:07 tree   09:30 global route   10:29 routed   12:08 ECO round routed   12:15 GDS   12:18 views
  top        08:37 synthesized   12:48 placed   12:56 tree   13:15 global route

The partition's route took 59 minutes against 35.5 in the run of f415800,
while the trials ran beside it.

Synthesis
---------

The same netlists as in the runs of f0bba31 and f415800 (the same RTL and
synthesis): gf_chan 58,010 cells (8,217 flops; u_corr_bank 22,049,
u_weight 17,963, u_lanes 13,474, u_chan_est 3,084), gf_rx 36,592 cells of
its own as scripts/synth_counts.py sums them (u_detect 16,900, u_combine
16,854).

The partition
-------------

Its ECO probe read what it read in the run of f415800 on the same inputs:
setup -371.6 ps at SS on the wgt_est_data inputs (96 endpoints), six slew
pins at up to 0.324 ns, hold -3.5 ps at FF (3 endpoints). Its round made
the same repairs (``5 cells added, 277 resized or moved, 50 reconnected`` at
SS, ``7 cells added`` at FF) and routed clean.

The run's sign-off of gf_chan (started after its GDS, about 12:16, ended
about 32 minutes later)::

  OPEN  size         1 of 2 items passed, 57 s
        fail cells: 51485 cells (at most 39000), buffers and ties aside; 26000 planned [open: ...]
  PASS  slack        42 of 42 items passed
  ...
  SIGNOFF OPEN gf_chan (not signed off): 26 passed; open: size; not applicable: frozen, macros, antenna, rebuilt, levels, faults, record

with setup +3.694 ps and hold +5.782 ps (runs/signoff.csv), the figures of
the run of f415800. Every check but size passed, drc, lvs, ir, gatesim,
mutants and rtl among them. runs/signoff.csv holds gf_chan's figures from
this run and gf_rx's from the run of f0bba31 (those that the run of
f415800 recorded in its own checkout were not carried over).

The top
-------

At global route, with the repair margins of 15c42b3 (30 ps of setup, 30% of
slew)::

  repair_design  Inserted 320 buffers in 271 nets.
  hold           Inserted 170 hold buffers.   Total cells: 39835
  setup +22.3 ps at SS, no overflow

the same figures as the trial on the tree-step database of f415800
(runs/2026-12-25-finishing-round.rst), against +0.18 ps and 165 hold buffers
in the run of f415800. Detailed routing ended clean at 14:33 after 77
minutes (violations 16,185, 2,106, 1,611, 53, 11, 11, then 0; 35.5 minutes
in the run of f415800), at 22.9 GB.

The ECO probe (sign-off's timing check of the routed top, 14:50 to 15:01)::

  FAIL  electrical   13 of 14 items passed
        fail pending/*: nothing fails under the pending row gf_rx:electrical: remove the row
  OPEN  slack        42 of 45 items passed
        fail setup/func/SS: -0.001307 ns (at least 0), u_combine/u_even/return_valid$_SDFF_PN0_/QN to u_combine/u_output/fifo_data_q[0][253]$_DFFE_PP_/D; 2 of 14584 endpoints miss
        fail hold/func/FF: -0.008193 ns (at least 0), u_combine/u_output/fifo_data_q[0][114]$_DFFE_PP_/QN to u_combine/u_odd/add_old_q[1]$_DFF_P_/SI; 20 of 14584 endpoints miss
        fail hold/shift/FF: -0.008193 ns (the same endpoint), 20 of 13244 endpoints miss

So with the margins at global route the routed top had no slew pin over the
limit and missed setup by 1.3 ps on 2 endpoints, against -23.0 ps on 10
endpoints and 14 slew pins at the probe of the run of f415800; hold missed
by 8.2 ps on 20 endpoints (-6.3 ps on 19). Clocks, constraints and the rest
of the timing group passed.

The run's own round then repaired (``41 cells added, 19 resized or moved,
151 reconnected`` at SS; ``97 cells added`` at FF) and began its route
session at 15:07, which routes every signal net again. The run was stopped
by hand at 15:32, in that route session, since it could not end before the
session did, to free the machine for the sign-off of the finishing step's
copy (runs/2026-12-26-finishing-step.rst). The top's round, GDS and
sign-off, the hand-off views, the own checks and the reports of this run
did not run to their end.
