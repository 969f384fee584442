Whole run of f0bba31
====================

``make signoff NUM_CORES=12`` started at 13:30 from a clean clone of commit
f0bba31 into an empty build folder on a machine that had none of the earlier
build folders, in one invocation, and its checkout was left alone. Against
the run of a882e62 it carries the top's ECO setup margin (ccb6d97), the
chain ends at the decoder registers (b1e7f9a), the scan_clk trunk and the
clock trunks from M5 (87aa42a) at double spacing and the layers' own width
(9db5c09), and the ECO route session that keeps the untouched clock nets'
wires (460e1e8). The partition's inputs are those of the run of a882e62.
Trials on copies of its databases ran beside it
(runs/2026-12-25-gate-clones.rst); their change came after f0bba31 and is
not in this run.

The partition
-------------

Timeline (build folder dates)::

  13:32 synthesized    14:09 global route        15:50 ECO round done
  13:42 placed         14:47 routed              15:57 views (one corner a session)
  13:52 tree built     14:59 ECO probe           16:20 sign-off (PASS, below)

The partition repeated the run of a882e62 exactly: the same ECO probe (setup
-368.5 ps at SS on the 96 ``est_data`` endpoints, seven lane pins at up to
0.327 ns of slew, hold -2.1 ps at FF), the same sessions (``6 cells added,
276 resized or moved, 125 reconnected`` at SS, ``7 cells added`` at FF), a
clean route session in 45 minutes, and sign-off::

  SIGNOFF PASS gf_chan: 27 passed; not applicable: frozen, macros, antenna, rebuilt, levels, faults, record

with the same figures in runs/signoff.csv (setup +6.7 ps, hold +4.3 ps,
13,853.2 um2, 12.06 mW), which the run's ``--record`` left unchanged.

The top
-------

Timeline::

  15:58 synthesized against the views   16:26 tree built            17:42 routed (57 min, 0 violations)
  16:01 floorplan                       16:31 hold sessions done
  16:19 placed                          16:45 global route

At the tree step the top's registers came 84 ps after the partition leaves
(``clock balance: partition pins 285.5 ps, view 310.2 to 368.0 ps, top
registers 708.5 ps, target 624.6 ps``), with five delay buffers of the
builder ahead of them; runs/2026-12-25-gate-clones.rst reads that tree and
gives the change. At global route the flow read setup +3.05 ps and repaired
486 hold buffers, with no overflow.

The ECO probe (sign-off's timing check of the routed top, 17:52 to 18:01)
read::

  OPEN  electrical   11 of 13 items passed
        fail slew/func/SS: 24 pins over; worst u_combine/u_even/add_old_q[26]$_DFF_P_/SI 0.3528 ns (at most 0.32), u_detect/u_corr_store/write_data_q[241]$_DFF_P_/D 0.3452 ns (at most 0.32)
  OPEN  slack        44 of 45 items passed
        fail setup/func/SS: -0.019698 ns (at least 0), u_lockstep/rx_pop[0]$_SDFF_PN0_/QN to u_lockstep/active_mask[0]$_SDFF_PN0_/D; 19 of 14579 endpoints miss, by 0.09248 ns in all
  PASS  clocks       13 of 13 items passed
  SIGNOFF PARTIAL gf_rx (not signed off): 6 passed; open: slack, electrical

Hold passed at every corner at the probe, and the clocks items (port skew
and clock-pin slew among them) passed. The probe's setup miss was 27 ps
smaller than the 46.8 ps of the continued run of b1e7f9a. The round's
sessions (the run's log)::

  eco func SS all before: setup -0.019698465638429884 hold 0.018472834895731736 slew 24 capacitance 0
  eco func SS all after, with estimates for the changed nets: setup 0.045541349758121255 hold 0.018472834895731736 slew 3 capacitance 0
  eco func SS all: 99 cells added, 117 resized or moved, 163 reconnected, 0 removed
  eco shift SS all: 0 cells added, 0 resized or moved, 0 reconnected, 0 removed

The slow session left 3 slew pins on its own estimates. The route session
logged ``the repairs touched 379 cells and nets; 422 untouched nets keep
their wires (clock)`` and routed in 43 min 41 s at 12 threads (violations
15,400, 1,700, 1,049, 33, 5, 5, then 0; no antenna violation); the round
wrote no FAILED mark.

After the round
---------------

The run's own sign-off of gf_rx had not ended when this record was written.
Sign-off's timing check (``signoff run signoff/gf_rx.toml --only timing``,
from the run's checkout, with --out in a folder of its own) on a copy of the
run's database after the round (6_final.odb and 6_final.* of 18:53) read::

  OPEN  electrical   11 of 13 items passed
        fail slew/func/SS: 1 pins over; worst u_detect/u_corr_store/write_data_q[227]$_DFF_P_/D 0.3246 ns (at most 0.32)
  OPEN  slack        42 of 45 items passed
        fail setup/func/SS: -0.028593 ns (at least 0), dec_ready to u_combine/u_output/dec_data[61]$_DFFE_PP_/D; 13 of 14579 endpoints miss, by 0.2434 ns in all
        fail hold/func/FF: -0.01974 ns (at least 0), u_combine/u_sum/word_valid[0]$_SDFF_PN0_/QN to u_combine/u_even/fetch_valid_q$_SDFF_PN0_/D; 8 of 14579 endpoints miss, by 0.08147 ns in all
        fail hold/shift/FF: -0.01974 ns (at least 0), the same endpoint; 8 of 13239 endpoints miss

So in this whole run the round with the untouched clock nets' wires kept
(460e1e8) did not repeat its trial on the copy of the continued run of
b1e7f9a (setup +7.8 ps, hold +4.8 ps, 4 slew pins): slew fell from 24 pins
to 1, but setup went from -19.7 ps at the probe (+45.5 ps on the session's
estimates) to -28.6 ps at the decoder input dec_ready, and hold, which had
passed at the probe, missed by 19.7 ps at FF on a path into the gated
registers of u_combine/u_even. The reroute of every signal net took 74 ps from the
setup path against the session's estimate; the paths were not read further
in the session. Both stay in the pending rows gf_rx:slack and gf_rx:electrical.

Not run in this record
----------------------

The rest of this run (the GDS, the run's own sign-off of gf_rx, the hand-off
views, the own checks and the reports) had not ended when this record was
written, and the session's end stops it. The README's gf_rx table figures
stay those of the continued run of b1e7f9a; this run's figures after the
round are the ones above.
