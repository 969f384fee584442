Clock leaves on the signal layers, and the ECO round's clock session
====================================================================

Trials on the databases of the whole run of c47fa11 (its top's tree stage
and its routed top, which kept its database from before the ECO round),
while the whole run of a530ee3 ran. Nothing here has been through a whole
run yet.

Cause
-----

Sign-off of that run failed the top's clocks on clock-pin slew (108.4 ps at
TT at ``u_combine/u_sum/capture_occasion_q[1]``, three pins over 60 ps) and
port skew (62.4 to 65.3 ps at the head of scan chain 16,
``u_combine/u_even/add_old_q[114]``, limit 45.2 ps). The routed top's clock
nets, read from its DEF, lie 4,882 um on M2, 3,212 on M3, 3,800 on M4, 2,982
on M5 and 555 on M6. The platform gives clock nets M4 to M7
(MIN_CLK_ROUTING_LAYER, and the database read back 4 to 7), but the global
router applies that range only to nets with no register or clock-gate load;
a leaf net goes on the signal layers. Its guides for
``clknet_leaf_259_core_root_regs`` were 12 on M2, 7 on M3, 6 on M1 and 3 on
M4, and the detailed route ran 72 um of it straight along M2 to the flop 76 um
from its buffer. The long leaf nets of the top::

  111.8 um on M2/M3 of  115.5  divider_clock_far10077 (the divider's clock pin)
  103.4 um on M2/M3 of  120.1  clknet_leaf_259_core_root_regs
   70.2 um on M2/M3 of  149.9  clknet_3_4_0_u_combine/u_odd/engine_clk (one flop among buffers)
   67.5 um on M2/M3 of   71.5  clknet_leaf_229_core_root_regs
   57.9 um on M2/M3 of  171.2  gate_clock0 (to the clock gate of u_combine/u_even)

The wire to that gate took 62.2 ps at SS with 0.188 ns of slew at the gate,
and the gated branch of ``u_combine/u_even`` arrives 65.3 ps after the port
registers' mean at TT (sign-off), which is the port-skew miss. The
partition's leaf nets are short (the longest 70 um, none over its limits).

Changes
-------

* ``flow/gf_rx/clock.tcl``: a clock net whose pins span more than 40 um and
  that has register or clock-gate loads gets a BUFx12 beside each of them
  (loads within 8 um share one), so that the long wire is a trunk on the
  clock layers and only short leaves remain. On the tree stage of c47fa11
  this put 16 buffers on 9 nets (the five above, ``gate_clock1`` and three
  register leaves of 44 to 81 um). A global route of that database with
  global-route parasitics, against the same without the step (slow corner,
  estimates)::

                               without        with
    worst clock-pin slew       144.4 ps       28.4 ps
    core_clk register arrival  789 to 1,232   845 to 1,274 ps (mean 1,083 / 1,118)
    partition clock pins       326 to 336     345 to 355 ps

  The arrivals moved later everywhere, at the partition pins too, whose nets
  the step does not touch; the two global routes differ in the trunk's layer
  assignment, so this shift is not read as the step's. Port skew was not
  measured in this trial.

* ``scripts/eco_clock.tcl`` and the ECO round (``mk/flow.mk``): when the
  probe fails clock-pin slew at TT, a clock session runs first and gives each
  register clock pin over the limit less 10 ps a clock buffer of its own
  beside it; the timing repairs and the route session follow. On the routed
  top of c47fa11 it buffered ``u_combine/u_sum/capture_occasion_q[1]``
  (108.4 ps), the divider ``u_clocks/divide_q`` (68.5 ps) and
  ``u_combine/u_sum/g_partition[3].data[13]`` (51.8 ps). The session was not
  followed by a route there.

Port skew: an attempt that failed
---------------------------------

Hanging the chain head on an earlier buffer of its gated branch was tried in
the same session on that routed top. The branch's buffers above the leaf
arrive at 602.2, 578.9 and 560.4 ps at TT (mean of the port registers
558.6 ps), 34.1, 65.9 and 91.8 um from the flop; within 60 um only the first
qualifies, 22 ps earlier at its output, and 34 um of new wire on the layers
that a leaf gets would have given most of it back. The session does not do
this; port skew rests on the gated branch's feed, which the leaf step above
moves onto the clock layers.

The committed step through the top's flow
-----------------------------------------

The top's flow of d827ed5 was run from the synthesized netlist of c47fa11
(the same RTL) against that run's partition views, through floorplan,
placement and the tree stage (the four hold sessions after the tree left
out), then globally routed as above. The tree was the same as c47fa11's up
to the new step, which logged ``clock leaves: 16 buffers on 9 nets``; the
balance then added no buffer ahead of the mux (top registers 702.1 ps at
placement estimates against a target of 622.3 ps). At global route, slow
corner, estimates::

  core_clk: 6327 register clock pins, arrival 831.7 to 1288.3 ps (mean 1110.0), clock-pin slew up to 28.2 ps
  cfg_clk: 100 register clock pins, arrival 753.3 to 758.3 ps, clock-pin slew up to 25.0 ps
  u_chan0..3/core_clk: 348.1 to 379.9 ps
  scan chain heads: scan_in[16] u_combine/u_even/add_old_q[114] 1230.7 ps,
                    scan_in[17] u_detect/u_selection/x_delayed[11] 1068.5 ps
  clock gates' CLK: u_combine/u_even 1038.4 ps, u_combine/u_odd 895.2 ps,
                    u_detect/u_admission 935.8 ps, u_detect/u_selection 924.1 ps

Clock-pin slew is cured at this stage. Port skew is not: the gate of
``u_combine/u_even`` stands 183 um from the tree buffer that drives it (one
repeater on the way) and its CLK comes 100 to 140 ps after the other three
gates', so the head of chain 16 in that branch stays about 120 ps after the
mean of all core_clk registers. The cause is where that gate is fed, not the
leaves; feeding it from an earlier point of the tree is the next step, and
has not been tried.
