Run of a4a355e (two invocations)
================================

``make signoff NUM_CORES=14`` started at 08:37 from a clean clone of commit
e0a2905 into an empty build folder. Against the run of a530ee3 it carries
the clock leaves and the ECO clock session (d827ed5), parasitics on every
clock net in the ECO sessions (4d22ba7), and hold sessions at TT and FF in
two parts, a master-clock part with SS loaded as a second corner that
repairs hold alone and a generated-clock part on its own corner (e0a2905).

The first invocation built the partition to its routed database and the
top's synthesis, and stopped in the partition's ECO round: the round's
second session stopped on its annotation guard, which had read the touched
list's names without their backslashes (``u_weight/g_polarization\[0\].u_qq``)
and so found four touched nets unannotated. The fix (a4a355e) changes only
scripts/eco_names.tcl; the checkout was brought to a4a355e and a second
``make signoff NUM_CORES=14`` started at 10:23 in the same build folder. Make
redoes a stage when its inputs' content changes, so the second invocation
began at the partition's ECO round and every earlier result is the one that
a4a355e itself gives. This is therefore a run of a4a355e, but not one
invocation from a clean checkout.

The machine was shut down at about 14:10, while the top's sign-off and the
steps after it (hand-off views, own checks, scan and reset simulations,
four-instance reports) were running, and its build folder and logs were
lost with it. The figures below were read from the run's logs and sign-off
output while the run went on; what was not read before the stop is said so.

The partition
-------------

The flow repeated the runs of c47fa11 and a530ee3 up to its ECO probe
(setup -368.5 ps at SS on the ``est_data`` endpoints, hold -2.1 ps at FF).
The ECO round's sessions, estimated: SS setup -368.5 to +4.3 ps (276 cells
swapped to a faster threshold or resized), then the FF hold session's
master-clock part with SS loaded: hold -2.1 to +8.7 ps, SS setup kept at
+6.5 ps, with 7 hold cells. The route session rerouted every net with no
violation.

Its sign-off in the run read ``SIGNOFF FAIL gf_chan`` for one reason only:
the pending row gf_chan:slack, whose item now passed, was stale ("nothing
fails under the pending row gf_chan:slack"). Every one of the other 26 checks
passed. The row was removed (ca81b4f), and ``signoff run signoff/gf_chan.toml
--record`` from a clean clone of ca81b4f on this run's build folder gave::

  SIGNOFF PASS gf_chan (27 passed)

with setup +6.8 ps at SS, hold +1.6 ps at FF, power 12.06 mW, cell area
8,803.04 um2 and 228,509 um of wire (runs/signoff.csv, 7eb6a6b).

The top
-------

The ECO probe (sign-off's timing of the routed top, before the round)::

  setup/func/SS  -17.2 ps, 29 endpoints, u_chan0/rx_state[0] to u_lockstep/rx_pop[0]
  hold/func/FF    -1.5 ps, 1 endpoint, into u_sram0's wd_in[105]
  slew           57 pins at SS (0.342 ns, at the SRAMs' input pins), 35 at TT, 66 at FF
                 (u_detect/u_corr_store/_3510_/A 0.345 ns)
  clock-pin slew at TT: passes (the divider's leaf, 65.5 ps in a530ee3, is now a trunk)
  port skew      69.1 ps at u_combine/u_even/add_old_q[98] (limit 45.2)

Against the probe of a530ee3 (setup -24.1 ps, hold -31.5 ps, port skew
120.2 ps, divider slew 65.5 ps) the clock leaves of d827ed5 closed the
divider's clock-pin slew and lowered the port skew, and the top's hold
before the round fell from -31.5 to -1.5 ps.

The round: func SS added 82 cells and resized 69; the FF master-clock
part added 38 hold cells with SS setup kept at -4.6 ps (estimated); the route
session rerouted every net with no violation. GDS at 13:25. The run's
sign-off of the top read::

  setup/func/SS  -68.9 ps, 56 endpoints, u_chan3/corr_valid to
                 u_detect/u_corr_store/write_data_q[53]
  hold/func/FF    -4.6 ps, 16 endpoints, region_occasion[28] to idle_request[4]
  slew/func/SS   52 pins over 0.32 ns, worst u_combine/u_even/fetch_sums_q[99]/D 0.619 ns
                 (wire12568/Y 0.605 ns); 20 pins at TT
  capacitance    3 to 4 pins over 23.04 fF, worst wire12552/Y 28.3 fF (wire12568 25.5 fF)
  port skew      62.4 ps at SS (63.0 at TT and FF) at u_combine/u_even/add_old_q[98],
                 1 of 143 port registers

parasitics, corners, crossings, macros, gatesim, power, exceptions,
constrained, sdc, rtl, ir, lvs, routing, mutants, bench, design, equiv,
coverage, grid, size, placement, structure and lock passed; drc had not
ended when the machine stopped, and the levels item of this sign-off read
the partition's report of the same build folder (FAIL on the stale row).

Cause of the round's setup and slew: the worst setup path runs through
``wire12613`` and ``wire12612``, two HB1xp67 cells of 130 and 174 ps that the
SS session's repair_design had inserted as wire repeaters; the same kind
drives the worst slew and capacitance pins (``wire12568``, ``wire12552``), 42
HB1xp67 wire repeaters in all. The sessions freed the HB delay cells (which
the platform bars) for the whole session, so that hold repair could use
them, and repair_design took them too. a882e62 frees them only around
``repair_timing -hold``. On this run's top before the round, the sessions
alone (no route) then added no HB wire repeater. a882e62 has not been
through a whole run yet.

The hold residual (-4.6 ps, 16 endpoints) was not traced before the stop;
the route session reroutes every net after the FF session has repaired to
its estimate, which is the likely cause, not a shown one.
The port skew at ``u_combine/u_even/add_old_q[98]`` was already there at the
probe (69.1 ps), so it lies in the top's tree (the gated branch of
u_combine/u_even), not in the round's repairs.

Before and after
----------------

============================ ============== ============== ============
item                          a530ee3 after  a4a355e probe  a4a355e after
============================ ============== ============== ============
gf_chan sign-off               OPEN (slack)   -              PASS (27)
gf_chan hold, FF               -2.4 ps        -2.1 ps        +1.6 ps
gf_rx setup, SS                -178.0 ps      -17.2 ps       -68.9 ps
gf_rx hold, FF                 -36.2 ps       -1.5 ps        -4.6 ps
gf_rx slew pins, SS            49             57             52
gf_rx capacitance pins         5 to 6         not read       3 to 4
gf_rx port skew                122.7 ps       69.1 ps        62.4 ps
gf_rx divider clock-pin slew   68.0 ps        passes         passes
============================ ============== ============== ============

Not read, since the machine stopped first: the top's drc, the run's own
checks (flat timing, clock tree, Gray buses, utilization, SLVT share, lane
latency, scan enable), the scan and reset simulations, the hand-off views
and the four-instance reports, and layout pictures of this run. The
pictures in runs/ remain those of a530ee3.
