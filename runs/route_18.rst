=====================================================================
route_18 and route_19: release 1.0.1, recorded and released
=====================================================================

Both runs are clean runs of ``288b94b`` (the design and flow of ``0568091`` with the views of
``route_17`` committed) in fresh clones beside the locked limits, with empty build folders. They
ran side by side at 8 threads each on a machine whose processor the records had not seen yet,
an Intel Xeon of family 6, model 106 (2.60 GHz, 15 cores), with the same tools, kit and glibc
as ``route_13`` to ``route_17`` (``toolchain.txt`` differs from theirs only in the kernel's build
number, the processor, its feature flags and the stack limit).

* ``route_18`` ran ``make signoff THREADS=8 SIGNOFF_FLAGS=--record`` in ``/work/rec101``, with
  a stack limit of 8,192 KiB.
* ``route_19`` ran ``make signoff THREADS=8 SIGNOFF_FLAGS=--release`` in ``/work/rel101``, in
  another build folder, with a stack limit of 16,384 KiB and an environment 2,500 bytes larger.

Build
=====

Both built every compared file byte for byte equal to ``route_15``, ``route_16`` and
``route_17`` (SHA-256, first 16 digits)::

    equal    1_synth.v          e95d30ddf407722a
    equal    1_scan.v           9bc91ec8115ef0d5
    equal    3_place.def        59df8bde0b1c1128
    equal    4_cts.odb          2e64f0591ec3bfe1
    equal    5_2_route.odb      b94b6aa9252f852c
    equal    5_route.moves      (the same two flops, the same places)
    equal    5_route.odb        453fb49d9b1aa5d3
    equal    5_3_eco.odb        ac3b382facbef850
    equal    6_final.odb        ee558591b165572c
    equal    6_final.def        8a84b54d6b953e91
    equal    6_final.v          c45ae237ef46d1de
    equal    every view in views/: the abstract, the three timing models, the two SDC
             files and the six hand-off SDC files (compared with cmp), and the power netlist
    dates    6_final.spef, 6_final.gds

The first detailed route gave 16,387, 2,347, 1,966 and 111 violations after iterations 0 to 3
and ended with one marker, and the repair's first round 16,394, 2,411, 2,006 and 107, ending
with none (459,309 um of wire, 740,462 vias), as in ``route_15``. Synthesis to GDS took 1 h
57 min and the views 6 min more, with the two runs side by side.

Sign-off
========

The first pass of each sign-off command failed for reasons of the runs' own, not of the
design, and each was run again on its finished build:

* In ``route_19`` the stack limit had been set with ``ulimit -s``, which lowers the hard limit
  too. The sign-off command raises the stack limit for its simulations and could not
  (``prlimit: failed to set the STACK resource limit: Operation not permitted``), so bench,
  coverage, mutants, gatesim, power and ir stopped, and the verdict was FAIL. Every other check
  passed, ``rebuilt`` 12 of 12 among them. The run was stopped, and ``make signoff THREADS=8
  SIGNOFF_FLAGS=--release`` was started again in the same clone with the soft limit alone
  raised to 16,384 KiB. make found every stage and view up to date, and the own checks and the
  sign-off command ran again from the start.
* In ``route_18`` the kernel ended the sign-off command for want of memory, while the two
  runs' commands and a third flow ran side by side. Every own check had passed. The command
  alone was run again on the build with ``--record``
  (``signoff run signoff/terek_dce.toml -D build=build/terek_dce -j 4 --out
  build/signoff/terek_dce --record``).

Verdicts::

    route_18  SIGNOFF PASS terek_dce: 30 passed; not applicable: frozen, antenna, levels, record
    route_19  SIGNOFF PASS terek_dce: 31 passed; not applicable: frozen, antenna, levels

``route_18`` wrote ``runs/signoff.csv`` equal byte for byte to the committed file, which holds
``route_15``'s figures. In ``route_19`` ``rebuilt`` found the twelve committed views equal to
the ones just built, ``faults`` caught all 9 of 9 planted faults (the four ``--release`` ones
among them) in 1,445 s, and ``record`` found 19 of 19 figures within their tolerance. The
sign-off command took 3,030 s. The own checks all passed: latency (14 cycles), SLVT 12.27%
synthesized and 9.69% routed, crossing flops, floorplan targets, clock report, scan shift,
four-state, power ratios, timing models and the cell plan.

.. list-table::
   :header-rows: 1

   * - Mode
     - Corner
     - Setup WNS
     - Hold WNS
   * - func
     - SS
     - +12.8 ps
     - +23.4 ps
   * - func
     - TT
     - +92.6 ps
     - +12.9 ps
   * - func
     - FF
     - +133.7 ps
     - +4.2 ps
   * - shift
     - SS
     - +4,606.7 ps
     - +23.4 ps
   * - shift
     - TT
     - +4,695.7 ps
     - +12.9 ps
   * - shift
     - FF
     - +4,740.8 ps
     - +4.2 ps

Static IR drop 2.20% at 90.15 mW, port-register skew 35.5 ps, 78,931 cells, 459,310 um of wire.

What was not run
================

Neither run went through uninterrupted as a single command. The builds of both were clean and
uninterrupted; the sign-off steps ran a second time on them as described above. The power
check of ``route_19``'s second pass reused the gate-level bench that its first pass had built
in the same build folder (234 s against 1,917 s).

Layout
======

The picture drawn from ``route_19``'s final DEF by ``flow/lib/layout_image.py`` is byte for byte
``runs/img/route_15.png``, so no copy is committed.
