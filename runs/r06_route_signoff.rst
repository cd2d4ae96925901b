.. ============================================================================
.. r06_route_signoff.rst   Second routed layout, with the r05 fixes
.. ============================================================================

========================================
Run r06: Routed Layout with the r05 Fixes
========================================

1. Flow
=======

Run r06 rebuilt the design from synthesis with ``make finish`` (8 threads)
at commit ``ae3ff6b``, which holds every flow fix listed in the record of
run r05 and the synthesis that keeps every register's encoding and name.
The whole ``signoff run`` followed on the result.

2. Results
==========

Detailed routing ended with no violation, and the deck found no marker. The
table compares the sign-off figures with those of run r05.

============================== ==================== ====================
Figure                          r05                  r06
============================== ==================== ====================
Cells placed                    49,318               52,056
Cells at synthesis              38,281               38,144
Cell area, utilization          7,222 um2, 49.0%     7,359 um2, 49.4%
Wire length                     782 mm               737 mm
Router violations               1                    0
Deck markers                    304                  0
Setup WNS, SS                   -6.9 ps              -1.0 ps
Hold WNS, all corners           -6.8 ps              -40.9 ps
RTL comparison                  1,931 registers      equal
Capture test on the netlist     fails                fails
============================== ==================== ====================

The verdict was ``SIGNOFF FAIL``, with rows in ``signoff/pending`` left
from before routing for checks that now passed. The new misses all came
from one fault of the flow:

.. code-block:: text

   fail SS: 1682 of 53979 loaded nets have no or partial parasitics (unrouted or open?):
        cmd_data[10]_core, cmd_data[11]_core, cmd_data[12]_core, ...
   run error: the parasitics do not fit the layout (net cmd_data\[66\]_port_buffer not found)
   fail hold/shift/SS: -0.040915 ns (at least 0), scan_in[6] to
        u_exchange.u_inflight.entry[4].context_q[97]_reg/SI

3. Cause and fix
================

Port buffering at scan stitching named its new nets and cells after the
port, with the bus brackets bare (``cmd_data[10]_core``). Names read from
the netlist carry escaped brackets, and SPEF matched neither kind, so the
840 port nets and the 840 nets behind their buffers lost their parasitics.
Hold from cmd_data read up to 27 ps short for it in func and capture, and
the power and IR checks could not run. The shift hold miss at scan_in[6]
had another cause, found in run r07. The names are now escaped (commit ``5601111``), and
the test port nets are repaired at stitching with their case analysis
lifted.

4. Not checked
==============

Power and IR drop were not measured in this run. The own clock check with
the routed parasitics read core_clk at 361.9 ps of insertion and 80.0 ps of
skew at SS (func), above the 350 ps limit.
