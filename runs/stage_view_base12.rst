Repair and Vt-swap stages of base 1.2 timed as sign-off times (stage_view_base12)
================================================================================

Question
--------

Release 1.1's repair and Vt-swap stages time the block with the SDC that
the flow wrote, whose port budgets keep the reference register chosen when
it was written (10 ps pessimistic at FF, run record hold_850_flow_view).
Can the stages of base 1.2 time it as the 900 MHz rounds do, and report
figures that agree with sign-off's within about 2 ps at SS, TT and FF?

What was run
------------

``flow12/scripts/eco.tcl`` and ``vt_swap.tcl`` load the routed block as
``eco/eco900.tcl`` does: SS, TT and FF with sign-off's Liberty, the block's
own extraction (a child process, sign-off's via resistances), and
constraints sourced after the parasitics. Their figures before and after
come from ``flow12/scripts/view.tcl``: one child session per corner and
mode, each with that corner's Liberty alone, as sign-off times the block.

* The view on the released base's database (``base/6_final.odb``), beside
  its sign-off figures (run signoff_release_1_1).
* Both stages on a copy of the released base's routed database
  (``5_3_fillcell.odb``, flow variant h12, four threads), then ``signoff
  run --only slack`` on the result.

Results
-------

View on the released base, ps:

.. list-table::
   :header-rows: 1

   * - Figure
     - sign-off
     - one session per corner
     - three corners in one session
   * - setup SS / TT / FF
     - 56.008 / 226.753 / 297.606
     - 56.008 / 226.753 / 297.606
     - 56.0 / 224.3 / 296.4
   * - hold SS / TT / FF
     - 11.678 / 8.228 / 3.879
     - 11.678 / 8.228 / 3.879
     - 11.7 / 8.2 / 2.1
   * - shift setup SS / TT / FF
     - 980.7 / 1060.2 / 1107.2
     - the same
     -
   * - shift hold SS / TT / FF
     - 11.7 / 8.2 / 5.0
     - the same
     -

The one-corner sessions pick the same reference registers as sign-off at
every corner, and the extraction matches sign-off's net for net (total
capacitance of all 59,034 nets and the sum of resistances identical). The
three-corner session is up to 2.5 ps off on port paths, as in run
timing_view_900, so the stages edit in it but report from the one-corner
sessions.

The stages on the h12 copy, against release 1.1's logs of the same stages:

.. list-table::
   :header-rows: 1

   * - Step
     - Release 1.1
     - 1.2 stages
   * - port-register clock swaps
     - 17 cells, worst 62.3 to 44.3 ps
     - the same
   * - slew split
     - 1 net, 3 buffers
     - the same
   * - hold repair
     - 14 endpoints, 15 buffers
     - 26 endpoints, 25 buffers (TT and SS checked too)
   * - reroute
     - 34 nets, no marker
     - 54 nets, no marker, first attempt
   * - Vt swaps
     - none needed
     - none needed

On the stages' result the stage's figures equal sign-off's ``--only slack``
run: setup 56.008 / 226.833 / 297.664 ps and hold 11.678 / 8.228 /
5.015 ps at SS / TT / FF. Sign-off's shift hold at FF failed by 3.09 ps,
from ``scan_in[1]`` to a context-state register's SI, where release 1.1's
stage leaves +5.0 ps: the functional constraints tie the scan ports, so the
repairing session never saw that path, while release 1.1's written SDC was
the flow's and timed it.

Change
------

The repairing session now sources the flow's constraints
(``flow/mindanao_sched_flow.sdc``: the functional ones with the scan ports
timed) after the parasitics, and the one-corner views keep sign-off's two
modes. This was not run again on h12; the base 1.2 run is its first test.

Not checked: the stages' peak memory on a smaller machine (the reroute held
about 27 GB with up to six child sessions after it).
