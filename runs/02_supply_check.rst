Supply check on the placed databases
====================================

The CI gate (scripts/check_placed.tcl) was first run on the placed partition of commit d6b1c3f and failed::

   CHECK FAIL supply pin fanout2535/VDD is unconnected
   CHECK FAIL supply pin input6548/VDD is unconnected

The grid itself was whole (PSM-0040 on both nets), but the buffers that repair and scan stitching add after the
power grid stage had no supply connections in the saved databases, because only the grid stage ran
global_connect. Every later stage at both levels now runs global_connect before it writes its database, and the
gate passes (commit af0de49)::

   CHECK 3 macros, 0 unconstrained endpoints, 0 open supply pins, 0 findings
   CHECK PASS

The same gate was seen to fail on a bad input: an SDC naming a port that does not exist gives
``CHECK FAIL constraint: [WARNING STA-0366] port 'no_such_port' not found.`` and exit code 1. On the
unstitched global-placement database it reports the scan pins as unconstrained endpoints, so CI runs it on the
stitched, placed database.

The chip was placed in the same commit on the partition's own LEF and Liberty views: WNS +0.22 ns, TNS 0 at the
slow corner with ideal clocks, 11,888 cells.
