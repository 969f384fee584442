Run of a882e62 (partition signed off; the top stopped after its tree)
====================================================================

``make signoff NUM_CORES=14`` started at 14:19 from a clean clone of commit
a882e62 into an empty build folder, in one invocation, and its checkout was
left alone. Against the run of a4a355e it carries only a882e62 (the ECO
sessions free the HB delay cells around ``repair_timing -hold`` alone). The
run was stopped in the top's hold sessions after the tree, before the top
was routed, since its remaining five hours did not fit the time left for
it; this record holds the partition's whole result and the top's first
stages.

The partition
-------------

Timeline (build folder dates)::

  14:23 synthesized    15:17 global route      17:50 ECO round done
  14:41 placed         16:09 routed            17:58 views (one corner a session)
  14:55 tree built     16:24 ECO probe         18:26 sign-off (PASS, below)

The ECO round's sessions (the run's log)::

  eco gf_chan: func:SS
  eco func SS all before: setup -0.368496 hold 0.010944 slew 7 capacitance 0
  eco func SS all after, with estimates for the changed nets: setup 0.004343 hold 0.010944 slew 0 capacitance 0
  eco func SS all: 6 cells added, 276 resized or moved, 125 reconnected, 0 removed
  eco func FF master before: setup 0.165728 hold -0.002083 slew 0 capacitance 0 slow_setup 0.006488
  eco func FF master: 7 cells added, 0 resized or moved, 7 reconnected, 0 removed
  eco route: the repairs touched 421 cells and nets; every net is routed again

(TT and the shift sessions: nothing to repair.) The route session ran from
16:32 to about 17:45. Sign-off of the partition::

  SIGNOFF PASS gf_chan: 27 passed; not applicable: frozen, macros, antenna, rebuilt, levels, faults, record

with lock, placement, size, structure, grid, design, bench, coverage,
crossings, equiv, parasitics, electrical, slack (42 items), corners, lvs,
constrained, clocks, exceptions, sdc, routing, drc, rtl, mutants, gatesim,
power, ir and goals passing. Its figures (runs/signoff.csv, from this run's
--record): setup +6.7 ps at SS, hold +4.3 ps at FF, power 12.06 mW, cell
area 8,803 um2, 228,526 um of wire, die 13,853 um2. This is the partition's
first SIGNOFF PASS from one ``make signoff`` invocation on a clean checkout;
the PASS of the run of a4a355e came from a second sign-off after a pending
row was removed.

The top
-------

Synthesized at 14:21, floorplan at 18:02 (after the partition's views),
placed at 18:28, tree built at 18:41 (``clock leaves: 19 buffers on 11
nets``; ``clock balance: 0 buffers ahead of the mux, top registers 707.2 ps,
partition pins 285.4 ps``; 1,687 hold buffers in the flow's repair after the
tree). Nothing of the top was routed or signed off in this run; the top's
figures in the README stay those of the run of a4a355e.
