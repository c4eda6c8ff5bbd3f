================================================
place_01: first placement of the full design
================================================

The first full netlist (COLUMNS 4, the interpolator before its carry-save rework) was taken
through floorplan and placement. It was run from a working tree before commit ``ee1d74d`` and
is kept only for the decision it led to.

========================  ===========
Synthesized cells          88,345 (10,490 flops, 137 clock gates)
Placed cells               99,909 (and 4,756 taps)
Utilization after repair   56.66% of 36,970 um2
Setup WNS / TNS at SS      -58.1 / -5,321.8 ps
Hold WNS at FF             +10.1 ps (261 hold buffers)
SLVT share                 20.4%
========================  ===========

Cause
=====

Synthesis put 42,369 cells into the interpolator alone, three times the plan's 14,000. Its
blends and mask product were written as plain multiplies, which ABC mapped into long adder
chains, and the mask and fraction registers fanned out to up to 400 loads through buffer chains.
Synthesis alone already showed the mask product at 580 ps of logic, and the scan flops' larger
setup turned it negative.

Fix
===

The interpolator was rewritten (``ee1d74d``) with the same five stages: each blend is the near
pixel plus rows selected by the fraction bits, summed in carry-save form, and the mask product is a
radix-4 Booth sum whose mask digits are coded once per slot. It went from 42.4k to 29.7k cells and
every stage shows positive slack in synthesis. With the smaller interpolator, COLUMNS 3 comes
nearest the planned 50,000 cells (70.8k synthesized against 76.4k at four), so the next run uses
three columns (``066e266``). The result is ``place_02``.
