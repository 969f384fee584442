The smaller partition in an outline derived again (trial of 2026-12-26)
=====================================================================

The partition's smaller synthesis of runs/2026-12-26-size-trials.rst (every
module flattened but the clock gates and muxes, relaxed ABC script; 40,647
cells, 37,962 logic cells in sign-off's size check) started at 42.7% in the
frozen outline, against the specification's 58%. This trial derives the
outline again for 58% and takes the partition through global route, with
the flow as committed otherwise. runs/2026-12-26-partition-outline.patch
holds the changed settings for ``git apply``. None of it is in the flow.

Outline
-------

The floorplan check takes starting utilization as synthesized cell area
over core area, so 5,699.3 um2 at 58% needs 9,826 um2 of core, 70.09 x
140.19 um at 1:2. Rounded down to whole sites (0.054 um) and rows (0.270 um)
as in the frozen outline, the core is 1,298 sites by 519 rows, 70.092 x
140.130 um (9,822 um2, 58.0%). With the same margins the die is 72.144 x
142.290 um (10,265 um2) against 83.700 x 165.510 um. The pin rows scale
with the die width already, so every pin keeps its edge and order, at 0.297
um on the west part of the north edge against 0.342 um.

Results
-------

``make synth-chan`` and ``make grt-chan NUM_CORES=6`` in a scratch clone of
9f8aa2e took about 51 minutes. The floorplan check printed ``25 passed, 0
failed`` (``PASS starting utilization: 58.0% of the core, target 58%``).

=========================================== ============ ============ ============
at global route                             committed    trial,       trial,
                                            (2de58bf)    frozen       58% outline
=========================================== ============ ============ ============
cells after global route                    63,042       46,681       44,601
core_clk register to register, SS           +38.4 ps     +130.2 ps    +151.4 ps
core_clk inputs to registers, SS            -294.5 ps    -246.2 ps    -389.9 ps
core_clk hold, FF                           -32.7 ps     -19.8 ps     -16.8 ps
overflow                                    0            0            0
gcells at 90% usage or more                 99 of 42,340 110 of 42,340 247 of 31,374
wirelength                                  323,748 um   253,095 um   273,721 um
=========================================== ============ ============ ============

The slack rows come from one timing session on each global-route database
with the route guides, the method of the size trials. The flow's own report
on the trial reads +35.8 ps register to register and +12.0 ps of hold at
FF, and the two readings differ by about 115 ps on the same database for a
reason that was not traced.

The worst inputs are the wgt_est_data ports, which the round repairs in the
committed flow (-371.6 ps at its probe in the run of 2de58bf). They are 95
ps worse here because the est_data capture clock arrives 58 ps ahead of the
mean latency that the port budget assumes (28 ps in the committed run) and
their hold buffers drive more wire.

Global route has no overflow, but the north-west corner under the cfg_ and
wgt_est_ pins, which holds 629 registers of u_chan_est with u_cfg, u_demap
and u_cinit, has 15.9% of its gcells at 85% usage or more, against at most
3.4% in any part of the committed run. Detailed route was not run, nor the
round, sign-off or equivalence.

Effect on the top
-----------------

flow/gf_rx/floorplan.tcl places the partitions and macros from the
partition's abstract, but its die width is fixed at 527.256 um. Worked by
hand from the script's arithmetic (which reproduces the placed positions of
the run of 2de58bf), the top would start at 41.6% with that width and fail
its floorplan check. The partition row and the two macro stacks need
481.032 um, a die of 481.032 x 240.570 um that starts at 50.0%, inside the
check's band but under the 52% target, and lower still once the top's own
logic shrinks. The partitions would stand at x = 78.240, 162.384, 246.528
and 330.672 um with 12.000 um channels. The top was not floorplanned, since
it needs the views of a routed partition.
