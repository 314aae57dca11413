.. ============================================================================
.. 015_hold_trials.rst : 1.2 hold census and hold trials at global route
.. ============================================================================

========================================================
Run 015: 1.2 hold census and hold trials at global route
========================================================

The 1.2 final layout (build of release 1.2, commit ``111f2a9``) was classed
by ``make hold-census`` at commit ``357a427``, and its flow hold slack on
global routes (``4_hold_slack_*.tsv`` of the routing stage) was compared
with sign-off's by ``scripts/hold_correlation.py --flow-prefix``. The
figures are in the Implementation plan, sections 10.2 and 10.3. The census
took 12 s on 4 threads. Forty random chains were timed again by hand with
``report_checks`` in the four scenes, and all 160 slacks matched.

.. code-block:: text

   class              func  shift_only  margin_only  buffers
   logic                 6         910          439     1355
   port_input          415           8          560      983
   register_input        0         383          283      666
   memory_input         76           0          381      457
   scan_input           21           0          286      307
   mixed                 0           0            2        2
   total               518        1301         1951     3770
   launch->capture         buffers  chains
   pclk->clk_core             1288     133

Of the 1,951 margin-only buffers, 429 keep an end within the 10 ps route
margin and 1,522 leave 10 ps or more at every corner in both modes without
them. The routing stage's log gave the cause: after the margin is met, the
router's hold repair goes on padding ends that meet it narrowly, for coupling
and variation, up to 0.6% of the area in each call.

Trials ran the tree and routing stages up to global routing and its repair,
from the 1.2 placement, on 4 threads (about 90 s each). Hold buffers are
counted after the routing stage's repair, and slacks are the flow's own at SS
(setup) and in any scene (hold) on global routes.

.. table:: Trials at global route from the 1.2 placement

   =====  =================================================  ============  ===========  ==========
   Trial  Settings                                           Hold buffers  Setup (ps)   Hold (ps)
   =====  =================================================  ============  ===========  ==========
   e0     1.2's (``grade_1250.tcl``)                         3,770         9.7          0.7
   e1     Delay cells, valid paths cleared                   2,663         8.3          -4.9
   e2     As e1, tree skew bound 20 ps                       2,663         8.3          -4.9
   e3     As e1, second pass for the ends that still miss    2,758         8.3          12.7
   t4     As e3, no padding beyond the margin, 15 ps margin  1,560         15.1         15.0
   t5     As e3, no padding beyond the margin, 10 ps margin  1,258         10.2         10.1
   =====  =================================================  ============  ===========  ==========

In e1 the valid paths were cleared of 130 hold buffers, but ``px_valid``'s
own hold into ``u_window_ctrl.intake_open`` (-4.9 ps) and
``buf_data[1][100]`` (-0.7 ps) could then only be mended on the marked nets,
so e3 adds a second pass with the nets free, which puts 95 cells where the
first pass could not. Trimming the needless cells after repair (2,758 less
1,141) did not hold: the repair padded 860 ends again, because its padding
of ends that meet the margin came back with every call. Turning that padding
off (t4, t5) removes the cause. The 15 ps margin of t4 follows from the port
group comparison, and t4's settings became ``flow/grade_1250b.tcl``. e2
built the same tree as e1, whose own skew was already 9.6 ps before routing,
so the bound did not bind.

A full build of 1.2's settings with the changed scripts (tree, routing and
recovery from the 1.2 placement) gave 1.2's final DEF byte for byte
(SHA-256 ``17383c4a...``).
