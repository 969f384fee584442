Closure after the closing run: causes, fixes and trials
=======================================================

The closing run (runs/2026-12-23-closing-run.rst, commit c9e6668) left
misses at both levels. This record gives the cause found for each that was
worked on after it, the change made, and the trials on copies of that run's
databases. The fixes are in commits 81f41ac and 6d09342; a whole
``make signoff`` from a clean checkout of 6d09342 followed (its record is
the next run record, where it exists).

The partition's input setup (-335.0 ps)
---------------------------------------

The 96 failing endpoints are ``est_data[*]``, fed from ``wgt_est_data[*]``
through five HB4xp67 delay cells (590 ps at SS). Two came from the flow's
func hold repair after the tree (``hold7170``, ``hold7171``), three from its
shift-mode hold repair (``hold10185`` to ``hold10187``,
scripts/shift_hold.tcl). The flow's tree step logged the path at the slow
corner with placement estimates::

  u_corr_bank/stage_word[10]$_DFF_P_/CLK  345.6   reference of the input budget (bank tree)
  est_data[3]$_DFF_P_/CLK                  404.1   capture (register tree)
  slack (VIOLATED)                         -89.8   with PORT_HOLD_MARGIN 40 and HOLD_SLACK_MARGIN 12

After routing the order of the two trees turned round: sign-off at SS reads
the reference at 365.2 ps and the capture at 330 ps, and at FF the path
holds by +168.6 ps with the five cells, about -3 ps without them. Hold at
the slow corner with placement estimates, and a shift repair that sees no
functional setup, put in about four cells more than sign-off needs.

Trial 1, a shift-mode hold exception on the functional inputs (81f41ac).
In shift mode scan_en holds SE at 1, so the D pins that those inputs reach
capture nothing; a check showed that every register pin in their cones is
the D pin of a scan flop with SE on scan_en. Sign-off refused it::

  fail port_hold: 164 ports are timed against a clock for setup, with hold cut
    (give an asynchronous one a set_max_delay): cfg_addr[0], cfg_addr[1], ...

The exception and its check were withdrawn in 6d09342.

Trial 2, the ECO round on the routed database. The round (mk/flow.mk
``eco_round``) ran on a copy of the closing run's routed partition
(build/ecotest2, 4 threads), with the fix of f202f41 that the closing run
lacked (a wire estimate in the repair session)::

  eco func SS before: setup -0.3350 hold -0.0050 slew 0 capacitance 0
  RSZ-0051 Resized 296 instances: 1 up, 0 up match, 0 down, 295 VT
  final | 0 | 296 | 0 | 0 | 0 | +0.0% | 0.012 | ... | est_keep$_SDFF_PN0_/D
  RSZ-0032 Inserted 3 hold buffers.
  eco func TT before: setup 0.1305 hold -0.0004 ... 6 cells added
  eco func FF before: setup 0.1723 hold 0.0044 ... nothing to repair
  eco shift FF before: setup 4.9871 hold 0.0118 ... nothing to repair

Every signal net was routed again from new guides: detailed routing took
1 h 12 min at 4 threads and ended with 0 violations and no antenna
violation. ``signoff run --only timing,electrical`` on the result:

.. list-table::
   :header-rows: 1

   * - item
     - closing run
     - after the ECO round
   * - setup func SS
     - -335.0 ps (96 endpoints)
     - +10.2 ps
   * - setup func TT / FF
     - -99.9 ps / met
     - +117.1 ps / +175.3 ps
   * - hold func FF
     - -1.5 ps (scan_in[0] to scan_lockup_0)
     - +3.7 ps
   * - hold shift FF
     - -1.1 ps
     - +2.5 ps
   * - clock slew at TT
     - met
     - 62.3 ps at u_weight/wgt_slot[6]/CLK (limit 60), one of 8,205 pins

The slack check passed at every mode and corner. The probe read the
working tree's constraints, which then held trial 1's exception, so its
shift hold on the functional inputs is not judged here. The new clock slew
miss comes from routing the clock nets again with the rest: the round
destroys every signal wire. Not yet changed; the help of the sign-off
command reports the same for its ECO recipe ("the router also moves
neighbours and the clock trunks").

Other causes fixed in 81f41ac
-----------------------------

- **Die area goals** (13,875 and 139,341 um2 against 13,860 and 139,100).
  The partition's core was sized from CORE_UTILIZATION and the synthesized
  area, so it grew with the netlist, and the top's width is set by the
  partition row. Both outlines are now fixed at the values frozen with the
  RTL: the partition 83.700 x 165.510 um (13,853 um2; a trial floorplan of
  the closing run's synthesis read a starting utilization of 58.2%), the top
  527.256 um wide on the row grid (527.256 x 263.790 um, 139,085 um2). The
  top's floorplan script stops if the partition row and the accumulator
  stacks need more width. The floorplan check reads GF_START_UTILIZATION
  for the partition, and still fails on tests/cases/utilization_bad.mk.
- **port_buffers at the partition's core_clk.** The clock mux and its clone
  for the register tree both took the port. A BUFx12 beside the mux now
  takes the port and drives both (flow/gf_chan/pre_clock.tcl); a trial on
  the closing run's placed database showed ``core_clk_port_buffer6573``
  driving ``clk_registers_root`` and ``u_clock_mux/_4_``.
- **Four-state reset simulation of the RTL.** Icarus could not elaborate a
  packed select with two loop indices inside a clocked block
  (rtl/corr_store.sv). The write-word selection is now a combinational block
  of its own, registered as before. ``make reset-sim-rtl`` gives RESET PASS
  and ``make reset-sim-fails`` still fails on the unreset dec_valid. The
  top's bench, mutants and coverage ran again on the change
  (``signoff run signoff/gf_rx.toml --only lock,design,bench,mutants,coverage``):
  21 of 21 bench items, coverage and mutants passed.

Not run or not judged
---------------------

The top's ECO round was not tried on a copy; it runs inside the whole run.
The clock-slew effect of the reroute is not fixed. Shift hold of the
partition's functional inputs after the ECO round was not judged with the
withdrawn exception gone.
