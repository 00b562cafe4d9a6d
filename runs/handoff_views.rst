Hand-off views of the base and of the 850 MHz and 900 MHz grades
=================================================================

The chip team takes Mindanao-SCHED as a hard block. For each revision it gets
the layout, an abstract, timing models at the slow and fast corners, the
netlist, the extracted parasitics and the constraints of both modes.
``make handoff`` builds them from the revision's final database and its
sign-off run, without starting the flow or sign-off, into
``build/handoff/<revision>``.

We tested it on the first-pass layout, the first_route database built from
the flow files of commit 60ab79c, with the parasitics of its sign-off run
signoff_first_pass. The 850 MHz grade has no database yet. Every run used two
threads.

.. code-block:: text

   make handoff HANDOFF_DIR=$PWD/build_handoff/handoff \
     HANDOFF_RESULTS_base=/var/cache/mindanao_build_h1/flow/results/asap7/mindanao_sched/base \
     HANDOFF_SIGNOFF_base=/var/cache/mindanao_build_h1/signoff/mindanao_sched
   make handoff-check-selftest HANDOFF_DIR=$PWD/build_handoff/handoff

How the views are made
----------------------

``handoff.mk`` checks first that every input of the revision exists and
fails with the list of missing files if any does not. ``flow/scripts/handoff.tcl``
then runs three openroad sessions on the final database.

- The first writes the abstract (``write_abstract_lef
  -bloat_occupied_layers``) and two netlists. One leaves out the
  physical-only cells, meaning every master without a signal pin. The other
  keeps them, with supply pins, because tap, fill and decap cells connect to
  nothing else.
- The second and third write the timing model of one corner each, with only
  that corner's Liberty loaded and that corner's sign-off SPEF read. The
  Liberty is the set that sign-off's timing sessions read, so the sequential
  files are sign-off's own copies, in which the clock gates pass the clock
  with the enable held.

The models come from the revision's functional SDC with the
``set_driving_cell`` line taken out by ``grep``. The filtered copy is kept in
``logs/func_model.sdc`` and is not handed off. The hand-off SDCs are the
project's own files, unchanged, so the integrator still gets the neighbours'
drivers for the block's own timing. GDS, SPEF and SDC are copies.

Sign-off's extraction names the nets under kept modules with plain slashes,
where the tree builder escaped them (3,936 names here). Each session makes
the names plain before anything is written, as sign-off's export does, so the
netlists match the hand-off SPEF. The parasitics are read before the SDC and
again after it, as in ``eco/histogram.tcl``, because the SDC's clock-arrival
helper times the design while it is read.

Views of the base
-----------------

``make handoff`` took 197 s for the base, most of it in the two model
sessions.

.. list-table::
   :header-rows: 1

   * - File
     - Size (bytes)
     - Contents
   * - ``mindanao_sched.gds``
     - 114,547,058
     - copy of ``6_final.gds``
   * - ``mindanao_sched.lef``
     - 93,165
     - 306.72 x 75.60 um, 580 signal pins, VDD and VSS, obstructions on M1 to M9
   * - ``mindanao_sched_SS.lib``
     - 484,861
     - 257 setup, 256 hold and 302 clock-to-output arcs, clock-tree paths of both clocks
   * - ``mindanao_sched_FF.lib``
     - 483,651
     - the same arcs at FF
   * - ``mindanao_sched.v``
     - 12,033,185
     - 60,746 instances (60,734 cells and 12 SRAMs)
   * - ``mindanao_sched_physical.v``
     - 19,299,152
     - 143,636 instances, 82,890 of them taps, fill and decap of 22 masters, with supply pins
   * - ``mindanao_sched_SS.spef``, ``_TT.spef``, ``_FF.spef``
     - 136,210,561 each
     - sign-off's extraction
   * - ``mindanao_sched_func.sdc``, ``mindanao_sched_shift.sdc``
     - 5,650 and 4,896
     - the constraints of both modes

The logical netlist has the same size as the flow's ``6_final.v``. Reading
the SPEF left 394 drivers unannotated, all without wires: the eight unread
AHB inputs (``hburst``, ``hprot``, ``htrans[0]``), the tree's 194 dummy loads
(``clkload*``) and 192 unused SRAM read-data outputs. No SPEF name failed to
match (no STA-1648 or STA-1650).

Checks of the timing models
---------------------------

After the copies, ``make handoff`` reads each model back into ``sta``, in a
session of its own, as the only library of a wrapper that instantiates the
block. It takes the arcs from ``core_clk`` to the input ``desc_valid`` (setup
and hold) and to the output ``issue_valid`` (clock-to-output, at 4 fF), and
it fails unless the fast clock-to-output is at most 0.8 of the slow one and
the fast setup value is nearer zero than the slow one. A setup value here is
the data delay less the clock latency plus the register's setup, so it is
negative and shrinks with every delay in it.

.. code-block:: text

   arc                                  edge       slow       fast
   desc_valid setup                     rise    -251.16    -177.68
   desc_valid setup                     fall    -247.64    -179.52
   desc_valid hold                      rise     287.68     197.81
   desc_valid hold                      fall     291.76     206.13
   core_clk to issue_valid              rise     796.79     471.83
   core_clk to issue_valid              fall     814.74     483.84
   handoff-check: core_clk to issue_valid (rise) fast/slow 0.592
   handoff-check: core_clk to issue_valid (fall) fast/slow 0.594
   handoff-check: PASS the fast model is faster than the slow one on both arcs

With both models read into one ``sta`` session, the instance got the arcs of
the library read last, whichever was linked (the fast model's 466.5 ps
clock-to-output at no load, with either linked), so the check reads each
model in a session of its own.

The check first only asked that the fast clock-to-output be below the slow
one. To see whether it would catch the fault it exists for, we wrote a fast
model in a scratch session with both corners loaded (``define_corners SS
FF``, each corner's Liberty and SPEF, ``write_timing_model -scene FF``). That
model's clock-to-output was 790.69 ps, almost the slow 796.79 ps, while its
setup and hold arcs were right, and the first check passed it. With the bound
at 0.8 of the slow figure it fails:

.. code-block:: text

   handoff-check: FAIL core_clk to issue_valid (rise) is 790.69 ps fast, 0.992 of the slow 796.79 ps, above 0.80
   handoff-check: FAIL core_clk to issue_valid (fall) is 810.03 ps fast, 0.994 of the slow 814.74 ps, above 0.80

``make handoff-check-selftest`` hands the check the base's two models
swapped, and it fails on all four comparisons as it should.

Driving cell
------------

Once, we wrote the SS model of the base from the unfiltered functional SDC
and put it beside the hand-off models. The SDC drives every input through a
``BUFx2_ASAP7_75t_R``, and ``write_timing_model`` counts that into the clock
latency of every arc and into the data delay of each input's own arcs.

.. list-table::
   :header-rows: 1

   * - Arc at SS (ps)
     - Without ``set_driving_cell`` (handed off)
     - With it
     - Difference
   * - ``core_clk`` to ``issue_valid``, rise
     - 796.79
     - 827.16
     - +30.37
   * - ``desc_valid`` setup, rise
     - -251.16
     - -272.23
     - -21.07
   * - ``desc_valid`` hold, rise
     - 287.68
     - 310.30
     - +22.62
   * - ``core_clk`` clock-tree path, min and max, rise
     - 335.59 and 471.61
     - 365.22 and 501.95
     - +29.63 and +30.34

The model with the driving cell was written by the model step of
``flow/scripts/handoff.tcl`` with ``HANDOFF_SDC`` pointing at
``constraints/mindanao_sched_func.sdc``, and tabulated by the check step with
``HANDOFF_DRIVER_LIB`` set to it.

The clock port's buffer adds about 30 ps to the latency, and the buffer on
``desc_valid`` adds 8 to 9 ps to its data delay (from the setup and hold
differences). The top drives those ports
with its own cells and times them itself, so a model that carried these
figures would count them twice. The hand-off models carry none of them.

The 850 MHz grade
-----------------

Without its database and sign-off run, ``make handoff`` builds the base and
then fails on the 850 MHz part before writing anything for it (exit status 2):

.. code-block:: text

   handoff-850: FAIL missing /work/main/build/flow/results/asap7/mindanao_sched/eco850/6_final.odb
   handoff-850: FAIL missing /work/main/build/flow/results/asap7/mindanao_sched/eco850/6_final.gds
   handoff-850: FAIL missing /work/main/build/signoff/mindanao_sched_850/parasitics/SS.spef
   ...
   make: *** [handoff.mk:54: handoff-850] Error 1

To test the 850 path, we ran ``make handoff-850`` with the base's database
and sign-off run in place of the grade's, so the only 850 MHz input was
``constraints/mindanao_sched_func_850.sdc``. These stand-in views are no
hand-off of the grade.

.. code-block:: text

   make handoff-850 HANDOFF_DIR=$PWD/build_handoff/standin \
     HANDOFF_RESULTS_850=/var/cache/mindanao_build_h1/flow/results/asap7/mindanao_sched/base \
     HANDOFF_SIGNOFF_850=/var/cache/mindanao_build_h1/signoff/mindanao_sched

It passed in 193 s with the same check figures as the base. Its netlists,
abstract, GDS and SPEF are byte for byte the base's, and its models differ
from the base's only in the falling clock-tree path, by 0.15 fs at most,
which is no more than rounding (the falling edge's time moves with the
period). A model's arcs
are measured from the clock edge, so the period and the 850 MHz crossing
bounds do not enter them. The grade's models will differ from the base's
through its own layout and parasitics.

What is open
------------

- No 850 MHz views exist. They need the grade's ``6_final.odb`` and ``.gds``
  in the ``eco850`` variant and its sign-off run in
  ``build/signoff/mindanao_sched_850``, and are then made with
  ``make handoff-850``.
- The base views are of the first-pass layout, which is not signed off
  (setup, hold, slew and clock-slew misses in ``signoff/pending``). They must
  be made again from the final base.
- The models carry no on-chip variation. An SS model written from the
  filtered SDC without its ``set_timing_derate`` lines came out identical to
  the handed-off one, because ``write_timing_model`` sets derates aside. The
  top must derate the block's arcs itself (5% on cells and wires in our
  constraints, 10% on the SRAMs).
- Only one setup arc and one clock-to-output arc are compared between the
  corners. The other arcs of each model were only read back, not judged.
- The models were not compared with sign-off's own timing of the block, and
  no model was used in a top-level run.
- The hand-off SDCs source ``/opt/signoff/sdc.tcl`` for their port budgets,
  so the integrator needs that helper, or the budgets written out as
  numbers.
- The abstract and netlists were only checked for counts and sizes, not read
  into a top-level flow.

The signed-off base (signoff_base_pass)
---------------------------------------

``make handoff-base`` on the database and sign-off run of
signoff_base_pass (commit ecdd075) took 2 min 37 s and wrote every view
above. Its read-back check of the two models:

.. code-block:: text

   arc                                  edge       slow       fast
   desc_valid setup                     rise    -305.60    -202.24
   desc_valid hold                      rise     353.10     223.27
   core_clk to issue_valid              rise     887.77     545.49
   handoff-check: core_clk to issue_valid (rise) fast/slow 0.614
   handoff-check: PASS the fast model is faster than the slow one on both arcs

Each corner's model is written by an OpenROAD session of its own with only
that corner's Liberty loaded, so the fast view cannot take the slow
corner's delays. The views are built, not committed.

``make handoff-850`` on the database and sign-off run of signoff_850 wrote
the same set of views for the grade (``mindanao_sched_func_850.sdc`` in
place of the base's functional SDC), and its read-back check passed too
(``handoff-check: PASS the fast model is faster than the slow one on both
arcs``).

The 900 MHz grade (signoff_900)
-------------------------------

``make handoff-900`` (commit ab632a3) on the database and sign-off run of
signoff_900 took 2 min 31 s and wrote the same set of views into
``build/handoff/900``, with ``mindanao_sched_func_900.sdc`` in place of the
base's functional SDC and the three sign-off SPEF files of the grade. Its
read-back check:

.. code-block:: text

   arc                                  edge       slow       fast
   desc_valid setup                     rise    -305.60    -202.24
   desc_valid hold                      rise     353.10     223.27
   core_clk to issue_valid              rise     887.77     545.49
   handoff-check: core_clk to issue_valid (rise) fast/slow 0.614
   handoff-check: core_clk to issue_valid (fall) fast/slow 0.612
   handoff-check: PASS the fast model is faster than the slow one on both arcs

These arcs are the base's to the 0.01 ps printed: round 1 swapped no cell on
them. The grade's LEF and shift SDC are byte for byte the base's (outline, pins
and chains are frozen). The list of what is open above holds for this
revision too.
