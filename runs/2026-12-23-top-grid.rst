Top-level power grid
====================

Sign-off of the first pass judged the top at 6.88% of static drop on VDD
(48.2 mV, at u_combine/u_even/u_gate/max_length10230) and 3.80% on VSS
(26.6 mV, at the correlation SRAM g_macro[2]), against 2.5%. Its drop map
(ir/VDD.voltage.csv) has one hot row: the VDD rail at y = 173.61 um, the first
row above the partition row, drops along the whole length of each partition
and recovers only in the 12 um channels between them. Away from that row the
worst points are the SRAMs, the correlation row along the north edge first.

Cause
-----

The partition and SRAM grids had a 1 um halo, equal to the rows' halo. The
core's M5 straps then stop exactly on the first rail above the partitions, so
pdngen removed the 59 M2 to M5 stacks of that rail (PDN-0195, already in the
first pass's floorplan log) and its 18 nm M1 and M2 rails ran unfed across
each partition, about 84 um. The worst points are hold buffers placed in that
row. Every other rail of the top has a stack at least every 10 um.

The SRAMs hang on the M7 straps that cross them. At one pair every 12.3 um
(every other gap of the M7 obstructions) a 16.7 um wide SRAM meets one or two
straps a rail, and each carries the SRAM's 6 to 9 mA up to M8 straps that stood
20 um apart for each rail. The last VSS bump row ended at y = 234 um, so the
VSS straps over the upper half of the correlation row were fed along 12 um or
more of M9.

Fix
---

The changes are in flow/gf_rx/pdn.tcl and scripts/bump_sources.py:

- The partition and SRAM grids have a halo of 0.5 um above and below (1 um
  at the sides, as before), so the core's M5 straps pass the first rail and
  its stacks stay. The floorplan now reports no PDN-0195.
- M7 straps stand one pair in every period of the M7 obstructions (6.144 um)
  instead of every other one, in the same free part of the period.
- M8 straps stand 10 um apart (one pair every 10 um) instead of 20 um. M9 is
  unchanged, so the bump columns are too.
- With M8 rows every 10 um, the bump rows of a rail can take several phases.
  bump_sources.py now keeps each rail's rows at least 15 um from the other
  rail's, then centres them on the core. The bumps stay 16 um on a 40 um pitch
  at the rail's own M8 and M9 crossings. VDD rows now lie at 31.08 to 231.08 um
  and VSS rows at 46.08 to 246.08 um, so VSS now reaches the correlation row.
  On the old grid the script still gives the old sources exactly.

The [power] sources of signoff/gf_rx.toml were written again by the script
from the new floorplan.

The straps take the following share of each layer's track length (width plus
one spacing):

.. list-table::
   :header-rows: 1

   * - layer
     - before
     - after
   * - M5
     - 4.1%
     - 4.1%
   * - M6
     - 7.4%
     - 7.6%
   * - M7
     - 10.7%
     - 20.6%
   * - M8
     - 16.7%
     - 33.6%
   * - M9
     - 7.8%
     - 8.1%

M8 and M9 carry no signals. The top routed 0.64% of its M7 resources in the
first pass, so the extra M7 straps leave it ample room. The M7 obstructions
over the partitions and the pin channels are unchanged.

Run
---

Sign-off's drop check wants the routed database and the workload's power, so
the new grid was judged at placement with scripts/ir_floorplan.tcl at the
typical corner, fed at the bump points of signoff/gf_rx.toml. The top's cells
draw the script's estimate at 0.2 transitions a cycle, each SRAM its Liberty
power plus the limits' figure, and each partition its sign-off power (11.18
mW) instead of the script's own estimate (56.7 mW), which puts the total at
115 mW, near sign-off's 123.6 mW. The top was floorplanned and placed again
with the new grid from the first pass's netlist and the second pass's
partition views. The first pass's databases were measured the same way with
the old grid and old sources. The first pass's routed database was also given
the new grid (pdngen -ripup, then the new pdn.tcl) and measured with the
sources that the script derives from it, since it carries the hold buffers of
the hot row. The drop maps came from the same script with a voltage file
added.

.. list-table::
   :header-rows: 1

   * - database
     - grid and sources
     - VDD
     - VSS
   * - first pass, placed
     - old
     - 14.20 mV (2.03%)
     - 16.00 mV (2.29%)
   * - new placement
     - new
     - 6.89 mV (0.98%)
     - 6.94 mV (0.99%)
   * - first pass, routed
     - old
     - 21.30 mV (3.04%)
     - 20.10 mV (2.87%)
   * - first pass, routed
     - new
     - 8.08 mV (1.15%)
     - 8.36 mV (1.19%)

The analyzer's own lines for the routed database with the new grid::

  ir gf_rx VDD 8.08 mV 1.154 % of 0.70 V, limit 2.5 %
  ir gf_rx VSS 8.36 mV 1.194 % of 0.70 V, limit 2.5 %

The worst points are now the correlation SRAMs (8.1 mV on VDD at g_macro[3])
and the even accumulator SRAMs (6.9 mV), no longer the row above the
partitions. With the partitions at the script's own estimate (56.7 mW each,
297 mW in all) the new placement drops 14.1 mV (2.01%) on VDD and 15.0 mV
(2.14%) on VSS, against 23.2 mV (3.31%) and 22.5 mV (3.21%) for the first
pass's placement.

Unchecked
---------

The script reads 21.3 mV on VDD where sign-off read 48.2 mV on the same routed
database, probably because its activity is an estimate and the workload drives
the hold buffers of the hot row harder. It read 20.1 mV on VSS against
sign-off's 26.6 mV. The new figures are therefore not sign-off's, and the
check must be run again once the top is routed with this grid. Neither DRC of
the denser M7 and M8 straps nor routing of the top with them has been run.
