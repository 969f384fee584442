ECO hold sessions that keep the slow corner's setup (e0a2905)
==============================================================

Class: setup and hold at the top (issue 9, classes 2 and 4). Trial on the
top's database of the run of a530ee3 as it stood before that run's ECO round
(``eco/6_1_fill.before.odb``), with that round's probe (sign-off's timing
check of the routed top: its effective constraints and its parasitics at each
corner). Only the repair sessions were run, as ``make`` runs them in the ECO
round (``scripts/eco_repair.tcl`` through the flow's ``tcl`` target, 4
threads); the route session and a sign-off probe of the result were not run.
Figures after a session are estimates: the nets that the session changed are
timed with wire estimates, the rest with the probe's parasitics.

Cause
-----

In the run of a530ee3 (runs/2026-12-24-whole-run-a530ee3.rst) the FF session
loaded the fast corner alone. ``repair_timing -hold`` keeps setup only at the
corners that are loaded, so it put three HB4 delay cells on
u_combine/u_sum/capture_valid_q[2] to lookup_region_q[0], which after the
round missed setup at SS by 178.0 ps (154 endpoints), against -24.1 ps at the
probe.

Change
------

A session at TT or FF now runs in two parts:

* ``master``: SS is loaded as a second corner (its libraries and the probe's
  SS parasitics), hold is repaired alone (no ``repair_design``, no setup
  repair), and paths that a generated clock launches or captures carry a
  hold false path in this session only;
* ``generated``: the session's own corner alone, as before, with a hold false
  path between the master clocks, so that it repairs only the generated
  clocks' paths.

A cell whose pins meet other nets than at the start of a session (a load
behind a new buffer, or inputs that setup repair swapped) is written to the
round's list of touched objects.

Trials
------

First trial, SS loaded beside TT with everything repaired::

  eco func TT before: setup 0.0840 hold -0.1788 slew 0 capacitance 0 slow_setup 0.0012
  eco func TT after, with estimates for the changed nets: setup 0.0840 hold 0.0088 slew 117 capacitance 0 slow_setup -0.0453
  eco func TT: 429 cells added, 61 resized or moved, 361 reconnected, 0 removed

Two faults. The hold of -178.8 ps is on cfg_clk and cfg_clk_o (u_axi_slave
wr_data, axi_rdata outputs): with two corners loaded, the generated clocks
take the slow corner's latency up to their source at TT too (sign-off reads
+10.1 ps of hold on cfg_clk at FF). And ``repair_design`` took the SS pins
within its 20% margin, resized 61 cells and left 117 pins over the slew limit
and SS setup at -45 ps. Before that, the TT session had stopped on its
annotation guard: four nets around u_lockstep/_0810_, whose inputs the SS
session's setup repair had swapped, had no parasitics; such cells were not
yet counted as touched.

With the two parts (the committed form)::

  eco func SS all before: setup -0.0241 hold 0.0059 slew 19 capacitance 0
  eco func SS all after, with estimates for the changed nets: setup 0.0012 hold 0.0237 slew 0 capacitance 0
  eco func SS all: 67 cells added, 59 resized or moved, 128 reconnected, 0 removed
  eco func TT master before: setup 0.0840 hold -0.0072 slew 0 capacitance 0 slow_setup 0.0012
  eco func TT master after, with estimates for the changed nets: setup 0.0840 hold -0.0041 slew 0 capacitance 0 slow_setup 0.0012
  eco func TT master: 3 cells added, 0 resized or moved, 3 reconnected, 0 removed
  eco func TT generated: nothing to repair
  eco func FF master before: setup 0.1182 hold -0.0286 slew 0 capacitance 0 slow_setup 0.0012
  eco func FF master after, with estimates for the changed nets: setup 0.1182 hold -0.0041 slew 0 capacitance 0 slow_setup 0.0015
  eco func FF master: 188 cells added, 0 resized or moved, 195 reconnected, 0 removed
  eco func FF generated: nothing to repair

(slack in ns). The FF part found 161 endpoints under its 8 ps margin and
stopped with RSZ-0064 at u_detect/u_admission/scan_occupant[3] (-4.1 ps),
where a delay cell would break setup at SS.

============================  ===================  =====================
top, estimates                before the round      after the sessions
============================  ===================  =====================
setup at SS                   -24.1 ps (probe)      +1.5 ps
hold at FF                    -31.5 ps (probe)      -4.1 ps
hold at TT                    -7.2 ps (probe)       -4.1 ps
slew pins at SS               19 (probe)            0
cells added                   --                    258 (a530ee3: 360)
============================  ===================  =====================

A route that keeps the untouched wires: failed
----------------------------------------------

On the same database after the committed sessions (643 lines in the round's
list of touched objects, 1,414 nets on them), a trial route session (not
committed) destroyed only the touched nets' wires, ran a new global route of
every net (15 s) and a detailed route at 3 threads. The router's first
iteration reported 625 violations at 20% and 5,509 at 80%, and stopped
after 34 minutes::

  [ERROR DRT-1231] Pin u_combine/u_even/wait_sums_q\[71\]$_DFF_P_/SE does not have access point

on a net that no session touched, as in the rounds of c47fa11 and the
partition touch-up of 4d22ba7. A retry that destroys each such net's wire
would pay the first iteration again for each pin, so the committed route
session keeps its new global route of every net.

A route along the kept guides: failed
-------------------------------------

The database keeps the flow's global-route guides. A second trial (not
committed) destroyed every signal wire (43,268), kept the guides of the
untouched nets, gave each touched net of two or more pins (1,486 with the
72 multi-pin nets that had none) a guide of its pins' box, one gcell wider,
on M1 to M5, and ran the detailed route (4 threads at low priority beside a
whole run). A first attempt that also gave single-pin nets a guide stopped
at once on DRT-0222 (``Pin u_combine/u_odd/u_sram1/u_macro/rd_out[127] is not
visited by any guide``). The second routed with::

  Completing 30% with 42746 violations.
  Completing 40% with 166239 violations.
  Completing 50% with 287878 violations.

against 3,444, 4,388 and 6,907 at the same points of the flow's own first
iteration on this top, and was stopped at 50% as it took 39 GB beside the
whole run. The boxes on M1 over the touched clock and long nets are the
likely cause; this was not followed further.

Open
----

The route session still routes every net from a new global route, which in
the run of a530ee3 moved untouched paths (hold -36.2 ps after the round at
an endpoint that the sessions had not touched). The figures above hold only
until that reroute; the whole run of e0a2905 measures them after it.
