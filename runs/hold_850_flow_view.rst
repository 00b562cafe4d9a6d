The flow's hold view at 850 MHz against sign-off's (hold_850_flow_view)
=======================================================================

Question
--------

After round 1 of the 850 MHz grade (run signoff_850, commit ecdd075) the
Vt-swap stage read hold at the fast corner as -5.0 ps on 28 endpoints,
while sign-off read +5.0 ps at FF on the same database. This record finds
where the 10 ps come from. Nothing in the flow or the design was changed.

What was run
------------

OpenSTA inside OpenROAD, on round 1's own files (``5_1_round1.odb``,
``5_1_round1.sdc``, ``5_1_round1.spef``, the stage's extraction), with the
fast Liberty files that the stage reads:

- the stage's session (slow and fast corners loaded, the SPEF read at
  each), ``report_checks -path_delay min -corner fast``;
- a session with the fast corner alone, same files and commands;
- in the fast-only session, the clock arrival at two registers' clock pins
  and the full hold path to ``u_admit/g_slot[1].stored_data[125]$_DFF_P_/D``.

Sign-off's side was read from its own output of run signoff_850: the
``func`` FF hold report, the slack table of that session and the
effective SDC it wrote.

Results
-------

Both sessions list the same 28 failing endpoints with the same slacks
(worst -4.99 ps), so loading two corners in one session is not the cause.

All 28 start at input ports:

- 25 are descriptor inputs into the admission slots (``desc_data[*]`` and
  ``desc_valid`` to ``u_admit/g_slot[0|1]``) and one is ``retire_ready``
  into ``u_reorder/retired``;
- two are ``scan_in`` paths into scan inputs (worst
  ``scan_in[0]`` to ``u_context_state/g_context[173].stored_set[0]$_DFF_P_/SI``).
  The flow's constraints leave ``scan_en`` free so that shift paths get
  hold repair; sign-off's ``func`` mode holds ``scan_en`` at 0 and times
  these paths in ``shift`` only.

For the port paths, the input delay is set with sign-off's helper
``at_mean_arrival``, which ties it to one register's clock pin
(``-reference_pin``), chosen for the registers' mean clock arrival. The SDC that the flow writes (``write_sdc``) keeps the register that
was chosen when it was written; sign-off sources the constraints again in
each corner's session and chooses there:

.. code-block:: text

   flow's SDC:      set_input_delay 0.0000 -clock core_clk -min ... -reference_pin u_csr/g_counter[4].count[22]$_SDFF_PP0_/CLK [get_ports desc_data[0]]
   sign-off's FF:   set_input_delay 0.000000 -clock core_clk -min ... -reference_pin u_context_state/issued[224]$_SDFF_PP0_/CLK [get_ports desc_data[125]]

   clock arrival at u_csr/g_counter[4].count[22]$_SDFF_PP0_/CLK: 251.654953   (fast, flow's extraction, ps)
   clock arrival at u_context_state/issued[224]$_SDFF_PP0_/CLK: 261.865997

The 10.2 ps between the two reference registers at the fast corner is the
whole gap on the worst port path:

.. code-block:: text

   flow, fast:   desc_data[125] -> u_admit/g_slot[1].stored_data[125]$_DFF_P_/D   slack -4.27 ps
                 (251.65 ps clock network delay at the input, 285.96 ps at the capture register)
   sign-off, FF: same path                                                         slack +5.95 ps
   -4.27 + 10.21 = +5.94 ps

Conclusion
----------

- The flow's hold view at the fast corner is about 10 ps pessimistic on
  port paths, because its written SDC carries a reference register chosen
  when it was written, not at the fast corner; the setup view at the slow corner agreed with
  sign-off to 0.1 ps (+13.0 ps both).
- Round 1's 55 swaps were all made for hold (setup already met the stage's
  margin), so most of them answer this pessimistic view and the ``func``
  scan-input paths, not misses that sign-off sees. They cost nothing in
  sign-off (setup +13.0 ps, hold +5.0 ps at FF, 0.09% of instances).
- Not changed: the flow still reads the written SDC in the repair and
  Vt-swap stages. Sourcing the constraints again at each corner, as
  sign-off does, would align the two views; it would change the repair and
  swap stages' inputs and is listed as open in the README.
