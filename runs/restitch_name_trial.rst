Preventing the port-name clash at the tree stage (restitch_name_trial)
======================================================================

Question
--------

In base_pad's first sign-off the written netlist had a second driver on
``scan_out[0]``: after the tree stage re-stitched chain 0 to a port buffer of
its own, the port's old net still joined inner pins and kept the port's
name, and the netlist writer wrote it as the port. The repair stage
(``flow/scripts/eco.tcl``) renames such a net after routing, which is how
the signed-off runs handle it. This trial asks whether the re-stitch
(``flow/scripts/scan_restitch.tcl``) can rename it where it arises, and
whether anything else in the tree stage changes.

What was run
------------

A scratch clone of commit d92ba14 with the change below, and the tree stage
alone (ORFS ``do-cts``, 3 threads) on the placed database of the release
run signoff_release_clean (clean checkout of commit 4699eb6; its placed database
has the MD5 of base_pad's). The trial's database was compared with that
release run's tree-stage database (6 threads) by a port-name scan (any net
that bears a port's name but is not the port's net) and by writing both
netlists with ``write_verilog``. The change is not in the flow: it would
alter the tree stage's inputs of the runs that are signed off.

.. code-block:: diff

   @@ -299,6 +299,18 @@ foreach chain $chains {
      set old_net [$bterm getNet]
      $bterm disconnect
      restitch_drop_dangling $old_net
   +  # The port's old net can outlive it, where a repair buffer on it also
   +  # feeds inner loads. Kept under the port's name, it would be written as
   +  # the port in the netlist (a second driver on scan_out), so it is renamed.
   +  set inner [$block findNet [$bterm getName]]
   +  if { $inner != "NULL" } {
   +    set inner_name [string map {[ _ ] _} [$bterm getName]]inner
   +    if { [$block findNet $inner_name] != "NULL" } {
   +      error "scan_restitch: $inner_name exists, cannot rename the inner net [$inner getName]"
   +    }
   +    puts "scan_restitch: inner net [$inner getName] renamed $inner_name"
   +    $inner rename $inner_name
   +  }
      set master [[ord::get_db] findMaster BUFx4f_ASAP7_75t_R]

Results
-------

.. code-block:: text

   release run, tree stage:  clash: port scan_out[0] is on net scan_out_net_0; inner net scan_out[0] joins u_context_state/load_slew11378/A wire11379/Y
                             clash count: 1
   trial, tree stage:        scan_restitch: inner net scan_out[0] renamed scan_out_0_inner
                             clash count: 0

   both: cts timing: setup WNS -18.9 ps, TNS -18.9 ps, hold WNS 9.9 ps
   both: [INFO RSZ-0032] Inserted 2404 hold buffers.
   both: insts 62075 nets 58710, the same sum of cell locations

   diff of the two written netlists (release run < trial >):
   29991a29992
   >  wire scan_out_0_inner;
   138259c138260
   <  BUFx2_ASAP7_75t_L \u_context_state/load_slew11378  (.A(scan_out[0]),
   >  BUFx2_ASAP7_75t_L \u_context_state/load_slew11378  (.A(scan_out_0_inner),
   282815c282816
   <     .Y(scan_out[0]));
   >     .Y(scan_out_0_inner));

The net is the output of a placement-repair buffer (``wire11379``) that
fed both the old port and a slew buffer into the context state; only
chain 0 has one. The tree stage took 547 s at 3 threads.

Conclusion
----------

- The rename at the re-stitch removes the clash where it arises; the tree
  stage's cells, locations and timing are unchanged, and only the net's
  name differs in the netlist. The repair stage's rename would then find
  nothing to do.
- The change is not applied: the tree stage feeds detailed routing and
  both signed-off revisions, and the flow that `make signoff` reproduces
  from a clean checkout is kept as signed off. It stays open in the README,
  to go in with the next change that reruns the flow from the tree stage.
- Not run here: routing, repair and sign-off with the change.
