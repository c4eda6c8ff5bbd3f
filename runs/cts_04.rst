==============================================
cts_04: branch balance and useful skew
==============================================

Both trials ran the clock-tree stage again on the placement of ``cts_03`` (``build/r2``), at
8 threads for the first and 4 for the second, with the same netlist and settings.

Branch balance
==============

Every branch of the core tree, the 120 clock gates and the 119 leaf buffers of the ungated tree
with registers on their nets, got BUFx4 stages ahead of its clock input, one a round, until its
registers' mean lay within 8 ps of the latest branch. 233 buffers narrowed the branch means from
326.7 to 389.5 ps down to 381.7 to 409.0 ps at SS, but setup got worse:

=========================  ================  ================
                           cts_03            branch balance
=========================  ================  ================
Setup WNS / TNS (SS)       -34.4 / -141 ps   -42.0 / -270 ps
Hold WNS (FF)              +3.5 ps           +2.5 ps
Hold buffers               2,414             2,856
=========================  ================  ================

The worst path is still the interpolator's (``fraction_y_row[1]`` to ``sum[15]``), now launched
at 406.2 ps and captured at 332.1 ps. With the branches within 27 ps of each other, most of that
gap is the 5% derate on the 370 ps that the two clock paths do not share, and the balance made
those paths longer. The hold buffers include the paths between the two domains, which this run
repaired for the first time (see below). Branch balance was dropped.

Useful skew
===========

``skew_for_setup`` in ``flow/lib/clock_tree.tcl`` delays a branch only while its registers end a
failing setup path and every path they launch keeps 25 ps. On the ``cts_03`` tree it found no
such branch: each branch that captures a failing path also launches one within 25 ps, because a
gate or leaf covers a whole interpolator lane or requantizer stage. The pass stays in the flow and
reports what it moved.

What limits setup is the logic itself. The interpolator's lane sum takes about 680 ps from
register to register at SS through a chain of ten MAJx2 carries, and the requantizer's product
about 650 ps, so a path leaves little for 25 ps of uncertainty and the derate on the clock.
A trial synthesis with Booth multipliers was started to measure the gain; see ``synth_booth``.

Domain crossings in shift
=========================

The sign-off preview on ``route_01`` found every path from the APB flops to core D pins 89 to
125 ps short of hold in shift mode, where both clocks pulse in phase and the kit's scan flop
checks hold on D even with SE high. The APB root now gets BUFx4 stages at its port until its
registers arrive with the core's (9 to 11 stages, 353 to 404 ps against 361 to 395 ps), and the
repair stages read the functional SDC without its two hold false paths between the clocks, so
the crossing paths get hold repair at the zero edge offset of shift.
