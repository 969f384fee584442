Cell counts against the planned size (synthesis-only trials of 2026-12-26)
==========================================================================

The locked limits of 2de58bf carry the planned sizes: 26,000 cells for
gf_chan and 16,500 for the top's own logic. Sign-off's size check allows 1.5
times that in logic cells, which are the synthesized netlist's cells with
buffers and ties aside (its figure logic_cells; synth_cells counts all):
39,000 and 24,750. This record counts the committed synthesis by unit and
cell kind and measures what synthesis settings change, on the synthesized
netlists alone. Nothing here was placed or routed, and no equivalence or
function check ran on the trial netlists.

Method
------

Each trial ran the flow's synthesis (``do-yosys-canonicalize do-yosys``) of
2de58bf with make-line overrides into a scratch folder, on 4 threads. Cells
and flops come from scripts/synth_counts.py, kinds from the synthesis report.
Timing is OpenSTA on the 15 SS Liberty files with the level's func SDC,
ideal clocks and no wires: "core" is the worst core_clk slack with the port
paths, "r2r" register to register, "<400" the core_clk register endpoints
under 400 ps of slack. Without wires these slacks are optimistic; only the
comparison between trials counts. gf_rx was timed with its partitions as
black boxes, so paths to and from them are untimed, and its SDC's cfg_clk
root search needed a three-line fallback in a scratch copy. The logic-cell
formula matched sign-off's own size figure (``signoff run --only size``) on
four gf_chan trials; gf_rx's size check could not run without the
partition's views, so its logic cells are the formula's.

Results
-------

================================ ====== ====== ===== ===== ===== ========= ======= =============== =====
trial                            cells  logic  flops BUF   INV   XNOR+XOR  MAJ/FA  core / r2r (ps)  <400
================================ ====== ====== ===== ===== ===== ========= ======= =============== =====
gf_chan as committed             58,010 51,485 8,217 6,462 6,202 10,048    4,025   219.1 / 228.9   648
ABC_AREA = 1                     58,939 53,277 8,217 5,599 8,398 10,072    3,428   220.4 / 257.8   602
stock adder map                  56,948 50,521 8,215 6,364 13,121 2,931    4,589   40.3 / 40.3     985
SYNTH_ARGS -booth                58,010 51,485 8,217 6,462 6,202 10,048    4,025   as committed    648
SYNTH_INSBUF = 0                 55,280 51,485 8,217 3,732 6,202 10,048    4,025   219.1 / 247.9   501
SYNTH_OPT_HIER = 1               53,746 46,672 8,167 6,982 6,152 6,520     2,975   219.1 / 237.5   597
arithmetic leaves flattened      50,319 46,141 8,019 4,168 5,763 4,927     2,165   219.1 / 228.9   603
relaxed ABC script               49,980 44,414 8,217 5,503 4,633 10,216    3,534   217.0 / 233.8   101
more leaves flattened, relaxed   42,656 39,712 8,019 2,934 4,295 5,872     1,329   217.0 / 233.6   459
clock cells kept, relaxed        40,647 37,962 8,019 2,683 3,909 5,952     1,433   218.7 / 295.8   992
all flat, relaxed                40,548 37,874 8,019 2,672 3,858 6,074     1,407   211.6 / 308.5   1,036
gf_rx as committed               36,578 33,500 6,428 3,069 3,791 2,454     1,060   176.3 / 356.4   185
gf_rx -booth                     37,727 34,522 6,436 3,195 3,804 2,355     1,027   176.5 / 320.3   276
gf_rx relaxed ABC script         33,728 31,253 6,428 2,466 3,355 2,133     551     178.0 / 237.3   136
gf_rx clock cells kept, relaxed  31,599 29,535 6,411 2,060 2,632 2,142     581     159.2 / 255.0   627
================================ ====== ====== ===== ===== ===== ========= ======= =============== =====

Terms: "arithmetic leaves" are the 12 booth_rows and 50 carry_save
instances; "more leaves" adds cinit_calc, gold_gen, energy, best_store and
lane_monitor; "clock cells kept" flattens every module but the clock_gate
and clock_mux instances (at the top also clocks and reset_sync), with
SYNTH_HIERARCHICAL = 1, SYNTH_MINIMUM_KEEP_SIZE = 1000000000, those modules
in SYNTH_KEEP_MODULES and SYNTH_HIER_SEPARATOR = /, so that flattened cells
keep their hierarchical names; the "relaxed ABC script" replaces the flow's
speed script by::

  &get -n; &st; &dch; &nf -R 30; &st; &dch; &nf -R 30; &put
  buffer -c; topo; stime -c; upsize -c; dnsize -c

Brent-Kung in place of Kogge-Stone adders saved 379 cells in gf_chan and 352
in gf_rx; one &dch/&nf round gave 40,876 and 32,010 cells; &nf -R 100 was no
better than -R 30 and slower. The fully flat top with the relaxed script gave
29,355 cells.

Causes
------

gf_chan as committed: 51,485 logic cells and 6,525 buffers and ties.

- The ABC speed script's five mapping rounds duplicate logic: the relaxed
  script takes 7,071 cells off with the hierarchy unchanged.
- SYNTH_MINIMUM_KEEP_SIZE = 0 keeps every booth_rows (about 1,005 cells
  each) and carry_save level as its own module, so their constant rows are
  never simplified across the boundary: flattening them takes 5,344 off, and
  XNOR gates fall from 10,048 to 4,927.
- 8,217 flops (about 2,640 with an enable, 960 with a synchronous reset) are
  all DFFHQN, whose only output is QN, since DFFHQx4 has no scan twin and is
  barred; they bring about 4,300 inverters, 1,800 of them between flops (the
  best_store ring alone holds 1,536 flops). No synthesis setting changes
  this.
- About 2,730 of the buffers are the pass-through buffers that SYNTH_INSBUF
  puts on the kept arithmetic modules' ports and about 3,700 are ABC's fanout
  buffers; the size check does not count them.

ABC_AREA, Booth multipliers and the stock adder map gave no fewer logic
cells; the adder map also lost about 190 ps and uses HAxp5, which the flow
bars.

gf_rx as committed: 33,500 logic cells, 6,428 flops (u_combine 3,646,
u_detect 2,391) with about 2,700 inverters on their QN outputs and 2,950
enable flops. No setting tried reaches 24,750: the best, 29,355 to 29,535,
leaves 4,600 to 4,800 over, at a cost of about 101 ps register to register
on ideal wires. The rest needs fewer registers in the RTL.

Placed trial of the partition
-----------------------------

The "clock cells kept, relaxed" synthesis was taken through the project's
flow of gf_chan to global route (``make grt-chan NUM_CORES=4`` in a scratch
clone whose flow/gf_chan/synth.mk named a synthesis script that sources the
flow's own with the relaxed ABC script, SYNTH_MINIMUM_KEEP_SIZE = 1000000000,
SYNTH_HIER_SEPARATOR = / and the 25 clock_gate and clock_mux instances in
SYNTH_KEEP_MODULES), against the same steps of the whole run of 2de58bf on
the committed synthesis. No hook needed a change: the constraints and the
scan and clock scripts found the same objects (6 first-stage pins a Gray
bus, 1,056 lane buffer cells, 202 deskew registers) with no "not found"
warning. Setup at SS and hold at FF were read in sessions of the project's
own with the stage's constraints; at global route with its guides.

==========================  ====================  ====================
stage                       committed synthesis   trial synthesis
==========================  ====================  ====================
cells at the floorplan      59,976                40,676
cell area, utilization      7,880 um2, 59%        5,726 um2, 43%
after detailed placement    57,437, 61%           41,787, 47%
after the tree step         62,791, 66%           46,432, 52%
at global route             63,042, 66.5%         46,681, 52%
core_clk register to        +38 ps                +130 ps
register at global route
core_clk endpoints under    418                   316
200 ps at global route
hold at global route (FF)   +10.9 ps              +11.8 ps
overflow                    0                     0
wirelength                  325,721 um            255,367 um
SLVT share                  24.0%                 13.3%
==========================  ====================  ====================

Both runs miss core_clk setup at the same place before routing, the top's
inputs (wgt_est_*, cfg_*) whose port hold margin puts delay cells on them
(-284 ps committed, -246 ps trial, in the sessions' reading). The trial's
tightest register paths moved: u_corr_bank/stage_word[13] to
u_corr_bank/u_energy/partial[15] (+130 ps), and at the tree step
u_cfg/soft_reset[1] to u_lanes/u_deskew/positions[10] (+56 ps, against
+107 ps for the committed worst there), which global-route repair cleared.
Flattening merged 198 registers (u_weight/partial 96, u_energy 74,
u_cinit 28), which equivalence would have to confirm. Detailed routing, the
ECO round, sign-off and the top were not run. Sign-off's size check of the
trial's synthesized netlist read 37,962 cells (at most 39,000).

The trial cannot stand in the frozen outline: the project's floorplan check
on its placed database fails the starting utilization (42.7% of the core,
against the specification's 58%), so the smaller netlist needs a core of
about 9,900 um2 (some 70 x 141 um), which moves the partition row and the
top's floorplan with it.

What follows
------------

The partition's "clock cells kept, relaxed" trial meets its bar on the
synthesized netlist (37,962) with the same worst slack on ideal wires, but
with 992 endpoints under 400 ps against 648, fewer buffers for the
floorplan's repair to start from, and a routed margin of a few ps in the
committed runs (+3.7 ps at SS in the run of f415800). Through global route
it times at least as well as the committed synthesis (above), but at 42.7%
starting utilization in the frozen outline; adopting it needs a synthesis
script of the project's own (ORFS has no setting for the ABC script), a
partition outline derived again at 58% with the top's floorplan after it,
and a whole run of both levels. Both size misses stand in
signoff/pending (gf_chan:size, gf_rx:size).
