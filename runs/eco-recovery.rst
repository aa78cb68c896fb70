Area recovery after the kit update
==================================

After the kit-update ECO the top's standard-cell utilization, judged on its
frozen placement with the ECO's change of cell area added, is 57.8% (slice
56.65%) against the specification's 52% +- 5 points. The top holds about
6,400 ``rebuffer`` cells of the frozen flow's timing repair, and the swaps of
the kit update made every ``buf_1`` and ``inv_1`` a ``_2`` cell that cannot
shrink. The top needs about 6,700 um2 less cell area than the ECO left.

Candidates
----------

``make recovery-candidates`` (``scripts/recovery_candidates.tcl``, commit
``33ded45``) reads each ECO level's final database with sign-off's
parasitics of its ECO configuration, max RC at slow in one session and min
RC at fast in another. It lists every buffer that timing or slew repair
put in, every inverter pair and every combinational cell that a smaller
allowed size could replace, outside the protected parts: the clock trees,
the cones into and out of the bank pins, the cones between the ports or
slice pins and their registers, tie cells, and the port and fanout
buffers. For each it gives the worst setup slack at slow at the driver of
the net that the change merges and at every load of that net, the worst
hold slack at fast on the same pins, the estimated delay change (the
driver's drive resistance into the added load), the merged net's estimated
slew and load, and the area. On the build of the release (``a401ef8``)::

   Area-recovery candidates of vbf_top_eco on sign-off's parasitics
   class                    candidates   area um2 setup fits   area um2  all fit   area um2
   repair buffers                 2456    22335.9       2387    21704.6      619     5636.1
   load and slew buffers           471     4364.6        436     4009.0       47      426.3
   inverter pairs                  920    11685.8        672     8387.0      164     1241.5
   oversized cells                 480     1787.4        466     1722.1      171      629.6
   total                          4327    40173.7       3961    35822.7     1001     7933.5
     repair buffers          fanout 1270, load 9, setup 69, slew 637
   flow extraction against sign-off, 20 setup endpoints at slow: +0.050 to +0.335 ns kinder
   target 6700 um2: reachable with the candidates that fit every limit (7933 um2)

"Setup fits" keeps 0.5 ns at slow after the estimated delay change. "All
fit" also keeps 0.05 ns of hold at fast, 0.6 ns of slew, 0.3 pF of load
and the library's fanout limit of 8. Setup binds little: most repair
buffers split a fanout or a long wire, and removing one breaks the fanout
or slew limit. In the slice 84 candidates fit every limit (684 um2).
