Clock gate clones (trial of 2026-12-25, third session)
======================================================

The top's core_clk tree, read at the tree step of the whole run of f0bba31
(runs/2026-12-25-run-f0bba31.rst), and a change that takes about 100 ps off
its latest sinks at the tree and about 200 ps at global route. The trial ran
on a copy of that run's placed top (3_place.odb, the partition views of the
same run), at 3 threads, with the flow's tree step and, for the figures at
global route, its four hold sessions and global route (the commands of
mk/flow.mk). The figures come from a session of the project's own (SS, late
arrivals, set_case_analysis 0 on scan_mode and scan_en, parasitics from the
placement or from the global route) that groups the top's register clock
pins by the clock gate, or the core clock mux, above them.

Cause
-----

The tree step of the run logged::

  [INFO CTS-0011]  Clock net "core_root" for macros has 4 sinks.
  [INFO CTS-0011]  Clock net "core_root_regs" for registers has 3589 sinks.
  [INFO CTS-0010]  Clock net "u_combine/u_even/engine_clk" has 854 sinks.
  [INFO CTS-0033] Balancing latency for clock core_clk
  [INFO CTS-0036]  inserted 16 delay buffers
  clock balance: partition pins 285.5 ps, view 310.2 to 368.0 ps, top registers 708.5 ps, target 624.6 ps
  clock balance: 0 buffers ahead of the mux, top registers 708.5 ps, partition pins 285.5 ps

The top's own registers came 84 ps after the partition leaves' mean with no
balance buffer at all. Their clock path (here the latest ungated register,
u_combine/u_output/skid_data_q[120]) passes the core clock mux and then five
delay buffers (``delaybuf_11_core_clk`` to ``delaybuf_15_core_clk``, about
110 ps) ahead of a register tree of eight levels. The path to the gate of
u_combine/u_odd takes five delay buffers as well. The builder inserted them
to balance the register tree and the other gates against the deepest gated
net, u_combine/u_even/engine_clk, whose 854 registers stretch over 113.9 um
along the band above the partition row (half of them between y = 177 and
182 um). Its tree had five levels behind the gate (one of them a BUFx16f wire
buffer and a leaf of 45.7 ps), and the gate's clock came over 183 um from
its tree driver. The other gates' registers spread as follows (placed
top; the loads of each gated net, SRAM clock pins included, by cell
origin)::

  u_combine/u_even/u_gate/u_icg    857 loads  x 4..148    y 82..189
  u_combine/u_odd/u_gate/u_icg     857 loads  x 391..506  y 89..189
  u_detect/u_admission/u_gate/u_icg 364 loads x 203..270  y 174..193
  u_detect/u_selection/u_gate/u_icg 666 loads x 261..343  y 187..221

Change
------

scripts/gate_clones.tcl, sourced by flow/gf_rx/pre_clock.tcl ahead of the
builder, splits the loads of each gate whose registers stretch over more than
50 um into one group for each 50 um, sorted along the longer side, and gives
each group but the first a clone of the gate (same clock, enable and test
enable; its own gated net; placed at its group's middle). It logged::

  clock gate clones: u_combine/u_even/u_gate/u_icg, 854 loads over 113.9 x 107.7 um, 3 groups
  clock gate clones: u_combine/u_odd/u_gate/u_icg, 854 loads over 110.3 x 16.2 um, 3 groups
  clock gate clones: u_detect/u_admission/u_gate/u_icg, 364 loads over 68.1 x 18.6 um, 2 groups
  clock gate clones: u_detect/u_selection/u_gate/u_icg, 666 loads over 81.8 x 33.5 um, 2 groups

and the builder then inserted 11 delay buffers in place of 16. The committed
script, run again from the same placement, wrote a tree database with the
same checksum as the trial's (the flow's log: ``4_1_cts ... 1cd9a64306da02563a30``
both times).

Before and after
----------------

=============================================  =================  ==================
                                               run of f0bba31     gate clones
=============================================  =================  ==================
tree step, top registers (ungated), mean       702.8 ps           628.6 ps
tree step, top registers (ungated), latest     753.1 ps           679.1 ps
tree step, u_combine/u_even registers, latest  779.4 ps           659.9 ps
tree step, SRAM clock pins, latest             749.7 ps           668.9 ps
tree step, flow's setup after its repair       +0.153 ps          +2.032 ps
tree step, hold buffers                        1,498              1,096
shift balance, core tree in mode shift         767.4 ps (8 HB4)   691.8 ps (7 HB4)
global route, top registers, mean              749.3 ps           666.3 ps
global route, top registers, latest            788.4 ps           709.3 ps
global route, u_combine/u_even, latest         922.3 ps           716.2 ps
global route, SRAM clock pins, latest          856.8 ps           726.3 ps
global route, partition core_clk pins          322.3 to 335.3 ps  318.0 to 325.6 ps
global route, partition scan_clk pins          357.0 to 383.0 ps  358.2 to 367.7 ps
global route, setup (flow's report)            +3.05 ps           +0.58 ps
global route, hold buffers of its repair       486                129
global route, overflow                         0                  0
=============================================  =================  ==================

The partition's slow view puts its leaves 310.2 to 368.0 ps behind its pin,
so at global route they lie at about 628 to 694 ps; the top's latest sink
(an SRAM clock pin, 726.3 ps) then sets the insertion, against 922.3 ps (a
u_combine/u_even register) before. Both are estimates from global-route
parasitics and the partition's view, not routed figures, and the 595 ps of
the specification is still missed. The clones are in the flow since the
commit of this record; the whole run of f0bba31 was built without them.

Stronger tree buffers with the clones: not taken
------------------------------------------------

With the clones and CTS_BUF_LIST = BUFx12, BUFx16f and BUFx24 (BUFx12 alone
in the flow), the same tree step inserted 10 delay buffers and put the top's
registers at a mean of 640.5 ps (latest 674.7 ps), the SRAM clock pins at up
to 675.0 ps and u_combine/u_even's at up to 668.6 ps, against 628.6, 679.1,
668.9 and 659.9 ps with BUFx12 alone; the balance step read 638.4 ps against
the target of 624.6 ps. The flow keeps BUFx12.

The port at the plan's height, with the clones: tree step only
--------------------------------------------------------------

The plan puts core_clk on the west edge level with the partitions' north
edge (about 176 um); the floorplan puts it at 88.5 um, with the AXI4-Lite
pins around 176 um. In a copy of the placed top the pin boxes of core_clk
and axi_wdata[4] (176.0 um) were swapped by odb, and the tree step ran with
the clones (the trunk then leaves the port along the band)::

  clock balance: partition pins 257.0 ps, view 310.2 to 368.0 ps, top registers 600.6 ps, target 596.1 ps

against 285.6, 629.2 and 624.6 ps with the clones alone: every sink came
about 28.5 ps earlier (top registers' mean 600.1 ps, latest 650.5 ps; SRAM
clock pins up to 640.3 ps; scan_clk, whose port stayed at 215.1 um, reached
the partition pins at 321.3 to 322.6 ps as before). This is a judgement at
the tree only. The pin row is not changed in the flow: moving core_clk and
scan_clk there takes the AXI4-Lite pins' places, which the floorplan and
doc/integration.rst give. flow/gf_rx/floorplan.tcl then took that step: it
inserts core_clk and scan_clk into the west pin row where the row passes the
partitions' north edge, and on the run's synthesized top its floorplan step
put them at 172.56 and 173.71 um (the AXI4-Lite pins move by up to 2.3 um),
with the floorplan check's pin items passing (signal pins within the routing
layers, SRAM sides, keep-outs, pin sides). From that floorplan, a new
placement of the run's synthesized top and the tree step with the clones
(3 threads, the committed scripts) logged::

  clock gate clones: u_combine/u_even/u_gate/u_icg, 854 loads over 118.9 x 108.3 um, 3 groups
  clock gate clones: u_combine/u_odd/u_gate/u_icg, 854 loads over 127.6 x 109.1 um, 3 groups
  clock gate clones: u_detect/u_selection/u_gate/u_icg, 666 loads over 81.0 x 37.8 um, 2 groups
  [INFO CTS-0036]  inserted 18 delay buffers
  clock balance: partition pins 257.5 ps, view 310.2 to 368.0 ps, top registers 620.5 ps, target 596.6 ps

with the top's registers at a mean of 620.3 ps (latest 652.4 ps), the gated
branches at 590.8 to 639.7 ps and the SRAM clock pins at up to 645.5 ps: the
latest sink 127 ps earlier than the run's 779.4 ps at the same step, but
the registers 24 ps after the target, which the balance step cannot take
back (it only delays). Global route and the later stages were not run from
this placement.

The same split in the partition: failed
---------------------------------------

The same procedure, called in flow/gf_chan/pre_clock.tcl after the register
clones and ahead of the gate nets' buffers, on a copy of the run's placed
partition, logged::

  clock gate clones: u_corr_bank/u_best/u_gate/u_icg, 1536 loads over 21.7 x 116.4 um, 3 groups
  clock gate clones: bank_clk_registers_root, 1256 loads over 70.4 x 124.7 um, 3 groups
  clock gate clones: u_weight_gate/u_icg, 812 loads over 80.6 x 118.0 um, 3 groups

The balance step's first round (flow/gf_chan/clock.tcl, the trees' mean
arrivals before any delay stage) put the latest tree at 403.0 ps
(u_corr_bank/high_clk; shadow_clk 402.3 ps, ring_clk 390.6 ps), against
395.8 ps in the run (ring_clk; high_clk 363.3 ps). The ring clones hang on
the net between the bank gate and the second-level gates, whose one BUFx24
then drove two more gates, and the other gates on it came about 40 ps later.
The partition keeps its gates as they were; the trial was stopped after the
balance step.

Not run
-------

Detailed routing, the ECO round and sign-off of the top's trial; TT and FF.
