Electrical: test_mode slew and the scan_out buffers
===================================================

On the first full pass the ``electrical`` check failed twice: 85 clock-gate
SE pins on the ``test_mode`` net at 374 ps against Liberty's 320 ps at SS,
and four ``scan_out`` ports (0, 1, 2 and 8) driven straight by the last flop
of their chain.

test_mode
---------

The net was not left alone: placement's ``repair_design`` built a buffer
tree on it (a BUFx12 at the port and nine more buffers down to groups of 18
to 65 gates). Two things then stretched it. The clock gates move to the
centroid of their flops before the tree (``pre_cts.tcl``), 14.8 um on
average and up to 63 um, after that repair; and global routing's
``repair_design`` judged the stretched net on estimates that read its SE
pins at 312 ps, against 374 ps extracted (run record rc_correlation), so it
saw no violation. The estimates now carry the extraction's capacitance
(+12% on M2 to M7), which puts 29 of those pins over the limit in the
estimate, and ``SLEW_MARGIN`` is 20%, above the 13% of the 90th percentile of
the extraction-to-estimate ratio on high-fanout nets.

scan_out
--------

The stitch after global placement hooked each ``scan_out`` straight onto the
output net of its chain's last flop, in place of the RTL's tie, after the
flow had buffered the ports. Five of the nine ports then happened to sit
behind a buffer that repair put on a long wire, and four did not. The chains
now end in a BUFx4f of their own beside the port, placed when the chains are
re-stitched after the tree (``flow/scripts/scan_restitch.tcl``).
