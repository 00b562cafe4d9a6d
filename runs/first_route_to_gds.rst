Detailed routing and GDS of the first full pass
================================================

The grt_pin_edges database (global routing with no overflow, setup +45.9 ps
and hold +5.0 ps on routed estimates) went through detailed routing, fill
cells, density fill, the final report and the GDS merge, on six threads.

Detailed routing converged in 17 rounds, from 33,258 violations after the
first round to none, in 69 minutes and at a peak of 23 GB. Antenna checks
after routing found nothing, so no diode was inserted. The flow's own
IR analysis (M8 and M9 at the extraction rules' resistance, fed from every
top strap) read 10.5 mV of worst drop on VDD and 12.8 mV on VSS; sign-off's
figure, fed only at the bumps, is the one that counts.

.. code-block:: text

   [INFO DRT-0199]   Number of violations = 33258.      (round 0, 17 min)
   [INFO DRT-0199]   Number of violations = 8982.       (round 1, 17 min)
   [INFO DRT-0199]   Number of violations = 1160.       (round 3)
   [INFO DRT-0199]   Number of violations = 0.
   [INFO DRT-0198] Complete detail routing.
   Total wire length = 534490 um.
   Total number of vias = 805402.
   [INFO ANT-0002] Found 0 net violations.

.. list-table::
   :header-rows: 1

   * - Layer
     - Wire length (um)
   * - M2
     - 108,430
   * - M3
     - 179,826
   * - M4
     - 117,409
   * - M5
     - 60,020
   * - M6
     - 62,542
   * - M7
     - 7,441

The first GDS carried the 24 soft placement blockages on layer 31/0, which
the platform's layer map writes for any placement blockage. That layer is
not a layer of the kit, so the blockages are now taken out of the database
before the final DEF and GDS (``flow/scripts/pre_final_report.tcl``), and
the final stage was run again.

The first picture shows the final GDS with the cell and via layers hidden:
routing on M2 to M7 and the M8 and M9 mesh. The SRAMs are the kit's
abstract models and have no layout of their own, so their places show only
the wires that pass over them. The second shows the final database's
instances coloured by unit, as in the placement records.

.. image:: first_route_to_gds.png

.. image:: first_route_units.png
