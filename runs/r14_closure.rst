.. ===========================================================================
.. r14_closure.rst : top route on the trunk tree, electrical repair
.. ===========================================================================

=========================================
r14 Top route, electrical repair
=========================================

Run r14a routed the top of r13b, the trunk tree on r13a's placement with
the tree buffers connected to supply, on the signed-off tile's views. The
electrical repair of the tree stage and of global route was reworked in
trials on the same stitched database (trials a to c), and the Vt recovery,
hand-off set and release runs were made on r14a's final database.

1 Electrical repair
===================

r13a's sign-off found 1,327 pins over the slew limit of 250 ps at SS on the
routed top, with a median of 267 ps and a 90th percentile of 355 ps. Of
them, 499 are scan enable pins of flops and split clock gates, 316 are
input pins named A (buffers, inverters and gates) and 111 flop data inputs. The flow had read none of them as a
problem, for two reasons.

- The tree stage runs electrical repair before its timing repair. The setup
  repair then removed 18 buffers and cloned 5 cells, and the hold repair put
  2,991 hold cells in, some of them driving long nets. Its final report on
  r13b listed 94 pins over the limit, among them 718 ps at the scan input of
  tile 4 and 325 ps at the enable pins of the candidate generator's split
  clock gates.
- The placement estimate reads the top's wires faster than the global
  router's parasitics: r13b's database read 47 pins over the limit after
  the tree and 3,789 at global route.

Three trials were run on r13b's stitched database with 4 threads, each
from the tree stage to global route.

======  ===============================================  ==========  ==============  ==============  ==============  ========
Trial   Change                                           Slew pins   Setup WNS /     Hold SS WNS,    Hold FF WNS,    Overflow
                                                         over, GR    TNS at GR, ps   ps, GR          ps, GR
======  ===============================================  ==========  ==============  ==============  ==============  ========
r13b    as committed                                     3,874       -76.3 /         -90.1           -107.7          5,343
                                                                     -4,431
a       electrical repair again after timing repair      3,789       -112.1 /        -84.0           -105.3          5,065
        at the tree stage                                                -4,774
b       a, with 30% slew and 20% capacitance margin      not run     -131.0 /        -34.2           -85.5           not run
        at the tree stage                                            -5,559 (tree)   (tree)          (tree)
c       a, and electrical repair on the global route's   293         -88.1 /         -77.9           -107.8          5,543
        parasitics with a new global route                           -5,361
======  ===============================================  ==========  ==============  ==============  ==============  ========

Slew pins are the lines of the global route report's slew table. Trial a
left 47 pins over the limit after the tree (32 of them the APB outputs at
266 ps, whose buffers stand in the spine 130 um from their pins on the south
edge), against 94. Trial b inserted 2,155 buffers in 1,169 nets, and after
the timing repair and legalisation 887 pins were over the limit, most of
them scan enable pins of the feeder's bus flops at up to 334 ps: the new
buffers did not fit beside the fixed bank bits and were moved away. Trial b
was stopped before global route. Trial c's repair found 198 nets over the
limit on the global route's parasitics and inserted 371 buffers; the pins
over the limit fell from 3,777 to 337 before the new global route and to
293 after it, for 478 more overflowing segments.

Trials a and c are kept in the flow (``cts_repair_design_after`` and
``global_route_repair_design``, both set by the top only). The tile's
stages run as before. Neither was routed in this run.
