The 900 MHz rounds' timing view against sign-off's, on the base (timing_view_900)
=================================================================================

Question
--------

The 850 MHz round read hold at the fast corner 10 ps more pessimistic than
sign-off did, because it timed a written SDC whose port budgets kept a
reference register chosen when the SDC was written (run record
hold_850_flow_view). Before any 900 MHz round, does the rounds' own view of
the base agree with sign-off's at SS, TT and FF?

What the rounds do instead
--------------------------

Every 900 MHz round loads its database through ``eco/eco900.tcl``:

- the three corners SS, TT and FF in one session, with the Liberty files
  that sign-off reads (its sequential files are the kit's with the
  'when' condition of the ten clock gates' clock-to-output arcs emptied;
  the make rule writes that run-time copy and checks that it differs from
  the kit's in exactly ten lines a file; it was compared byte for byte with
  sign-off's own copies, all nine equal. The rule's edit and count, run on
  the kit's RVT buffer file at SS, which has no clock gate, changed 0 lines
  and was rejected, as it should be);
- the database's own extraction, made in a child process with the via
  resistances that sign-off's extraction sets, read at each corner;
- then the grade's constraints (``constraints/mindanao_sched_func_900.sdc``)
  sourced with sign-off's helper after the parasitics, never a written SDC,
  and the parasitics read again, as sign-off's session does.

What was run
------------

- Sign-off on the base at 900 MHz: a copy of
  ``signoff/mindanao_sched_900.toml`` whose ``[files]`` name the base's
  final database and GDS, ``signoff run ... --only slack -j 4`` (4 min 9 s).
  It failed, as expected, on setup at SS:

  .. code-block:: text

     FAIL  slack        35 of 36 items passed, 248 s
             fail setup/func/SS: -0.052392 ns (at least 0), u_reorder/fill_queue[5]$_SDFF_PP0_/QN to u_reorder/g_queue[9].stored_list_head[6]$_DFFE_PP_/D; 87 of 21295 endpoints miss, by 1.765 ns in all
     figures: period_ns=1.1111 setup_slack_ns=-0.052392 hold_slack_ns=0.003879

- The rounds' view of the same database: ``make eco900-view``
  (``eco/view_900.tcl``, 4 min 6 s), which loads it as a round does and
  prints the figures below without editing it.

Results
-------

Worst slack in ``func``, ps (sign-off's from the worst path of each
corner's ``setup.rpt`` and ``hold.rpt``):

.. list-table::
   :header-rows: 1

   * - check
     - corner
     - sign-off
     - rounds' view
     - difference
   * - setup
     - SS
     - -52.4 (87 endpoints, TNS -1764.5)
     - -52.4 (87 endpoints, TNS -1764.5)
     - 0.0
   * - setup
     - TT
     - +172.6
     - +170.1
     - -2.5
   * - setup
     - FF
     - +243.4
     - +242.2
     - -1.2
   * - hold
     - SS
     - +11.7
     - +11.7
     - 0.0
   * - hold
     - TT
     - +8.2
     - +8.2
     - 0.0
   * - hold
     - FF
     - +3.9
     - +2.1
     - -1.8

Where the two differ, the worst path starts at an input port
(``retire_ready`` to ``u_reorder/skid_data[98]`` at TT; the descriptor
inputs at FF). Port budgets count from the clock pin of the register
nearest the mean clock arrival. Sign-off, one corner per session, picks it
at each corner:

.. code-block:: text

   SS  u_context_state/g_context[178].stored_set[3]$_DFF_P_/CLK
   TT  u_reorder/g_queue[8].stored_done[0]$_DFF_P_/CLK
   FF  u_context_state/issued[224]$_SDFF_PP0_/CLK

The rounds' session holds the three corners at once, and the helper picks
the one register nearest the mean at all three,
``u_ready_queue/entry[153]$_DFFE_PP_/CLK``. Its offset from each corner's
mean is what is left between the views on port paths, 2.5 ps at most and
in the pessimistic direction here. Paths between registers agree to the
0.1 ps of the reports.

Conclusion
----------

- The rounds' view equals sign-off's on every path between registers and
  is within 2.5 ps on port paths, against the 10 ps of the 850 MHz round's
  view. The remaining gap is one reference register for three corners; a
  session per corner, as sign-off runs, would close it but would give the
  rounds three databases to keep in step, which they don't need at this
  margin.
- The view does not time ``shift``; each round's sign-off does (shift hold
  +5.0 ps at FF on the base).
- A warning seen in the three-corner session and not in sign-off's one-corner
  sessions: the kit's FF file of the RVT simple cells names its library
  ``..._250407`` and describes the XOR, XNOR and half-adder arcs otherwise
  than the SS file, and OpenSTA reports (STA-1111) that it can't map those
  arcs onto the SS cells. The hold figures at FF above agree with
  sign-off's except at the ports, so no path through those cells sets a
  worst figure here; it was not checked path by path.
