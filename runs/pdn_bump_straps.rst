Supply straps under the bumps
=============================

The first sign-off run read a static drop of 3.07% (21.5 mV) on VDD at ``u_unit2.u_sram_odd`` and 2.54% on VSS,
against 3% per rail. The drop was taken apart on that routed layout with sign-off's own IR script (same instance
power of 81.9 mW, same 54 source points a rail), setting the resistance of some layers close to zero:

.. list-table::
   :header-rows: 1

   * - Layers at near-zero resistance
     - Worst VDD drop (mV)
   * - none, as sign-off reads it
     - 21.5
   * - M8, M9 and V8
     - 10.3
   * - M5 to M7 and V5 to V7
     - 12.8

Half the drop is the M8 and M9 straps spreading each bump's current sideways. A bump feeds one M9 strap and a rail's
bumps stand 43.2 um apart, while M8 and M9 ran at the 21.6 um pitch of M7. The SRAMs draw about 83 of the 117 mA,
which the M5 to M7 mesh over them carries for most of the rest.

The M8 and M9 straps now run at a 5.4 um pitch with the same width, spacing and offset, so every bump point still
lies on a strap of its own net (all 108 points were checked). The grid was rebuilt on a copy of the routed layout and
judged with the same script:

.. list-table::
   :header-rows: 1

   * - Grid
     - VDD
     - VSS
   * - M8 and M9 at 21.6 um
     - 3.07%
     - 2.54%
   * - M8 and M9 at 10.8 um
     - 1.91%
     - 1.98%
   * - M8 and M9 at 5.4 um
     - 1.56%
     - 1.58%

No shape changed on M1 to M6. On M7 the 17 VSS straps run 5.4 um further at the north core edge to reach the new top
M8 strap. ``pdngen`` and ``check_power_grid`` reported no error on either net, and the via cut pitches are those of
the previous grid. The DRC deck was not run on this rebuilt grid. The routed sign-off of the next pass judges it.
