=====================================================================
route_13 and route_14: the fixed flow in two environments
=====================================================================

Two clean ``make views THREADS=8`` runs of commit ``7573c1c`` (the scan stage's removal in name
order and the step wrapper, ``runs/determinism.rst``) ran side by side, each in a fresh clone
with an empty build folder, uninterrupted. They differ in every factor that a machine or a clone
can change here:

.. list-table::
   :header-rows: 1

   * - Factor
     - route_13
     - route_14
   * - Clone
     - ``/work/r13``
     - ``/work/terek-dce-rebuild-in-another-folder``
   * - Build folder (``build`` links to it)
     - ``/var/cache/terek-dce/r13/build``
     - ``/var/cache/terek-dce/r14/build-in-a-folder-with-a-longer-name``
   * - Environment
     - the shell's own
     - ``env -i`` with PATH, FLOW_HOME, PYTHON_EXE, another HOME, and 300 more variables of
       random lengths (63 KB)
   * - Stack limit
     - 8,192 KiB
     - unlimited, which gives every tool outside the step wrapper the legacy memory layout
   * - glibc processor features
     - all the processor's
     - none beyond x86-64-v2 (``GLIBC_TUNABLES``) for every tool outside the step wrapper

Result
======

Both runs stopped in the same place, the second round of the route stage's repair, with the
same error::

    Error: route_repair.tcl, 267 invalid command name "NULL"
    make: *** [flow/route.mk:35: build/terek_dce/5_route.odb] Error 1

Up to there they built the same files byte for byte (SHA-256, first 16 digits):

::

    equal    1_synth.v            e95d30ddf407722a
    equal    1_scan.v             9bc91ec8115ef0d5
    equal    1_scan.odb           6e603c06566f8a87
    equal    2_floorplan.odb      ea8d6769214b7bf3
    equal    3_1_gpl.odb          d9f9b0c33e798798
    equal    3_2_scan.odb         6a4fe8fd1c43e743
    equal    3_2_scan_chains.txt  922512b84f042135
    equal    3_place.odb          c74cb32e48ca0066
    equal    3_place.def          59df8bde0b1c1128
    equal    4_1_cts.odb          4a9915c15030c7e5
    equal    4_cts.odb            2e64f0591ec3bfe1
    differs  5_1_grt.odb
    equal    5_2_route.odb        b94b6aa9252f852c
    equal    reports/5_route.drc.rpt

Every stage log, that of the failing repair included, is equal line for line apart from times
and memory. The synthesized netlist, the scan netlist, the floorplan, the global placement and
the placement as DEF equal ``route_11``'s as well.

The only file that differs is the database after global routing, ``5_1_grt.odb`` (80,576,063
against 80,576,067 bytes), as ``route_10`` and ``route_11``'s did. Its contents as far as we
could read them are equal: the routing guides, the preferred access point of every pin, the
numbering and connections of every instance and net, and the stage's log. The database after
detailed routing, which reads it, is byte-identical, so the difference reaches no result. Which
part of the file differs was not identified.

Stage figures
=============

.. list-table::
   :header-rows: 1

   * - Stage
     - route_13 and route_14
     - route_11
   * - Placement
     - 73,725 cells, 54.03%
     - equal
   * - Tree and hold repair
     - 2,601 (func) and 40 (shift) hold buffers, -11.7 ps then +10.0 ps
     - equal
   * - Global route
     - 0 overflow, 588,408 um, 419 hold buffers
     - equal
   * - Detailed route, violations after iterations 0, 1, 2
     - 16,387, 2,347, 1,966
     - 16,356, 2,369, 1,944
   * - Detailed route, end
     - 1 marker (M3 spacing, ``net16359`` at the VSS via stack near x = 155.8 um) after 57
       iterations, 459,338 um, 740,942 vias
     - 0 after 24 iterations, 459,329 um, 740,617 vias
   * - Route repair, round 1
     - 2 flops moved by 4 sites, 42 nets routed again, then ``net16467`` for a pin without an
       access point (DRT-1231); 19 markers left
     - not needed

The placement and the tree are equal to ``route_11``'s in every figure, but the cells that the
placement stage added carry other numbers, so the detailed route takes another course from its
first iteration.

Why the repair stopped
======================

Round 2 reads the markers of round 1's report. The report writes escaped net names such as
``u_array.im2col_read_data\[53\]``, and the repair split its source lines as a Tcl list, which
drops the backslashes, so 9 of the 36 marker nets were not found in the database and the first of
them stopped the script. Commit ``eedb126`` splits the lines on blanks and stops with a message
on a net that it can't find; on round 1's report the new reading finds all 36 nets, the old one
27. Neither run has gone on from there, so whether the repair's next rounds clear the 19 markers
is not known. Round 1 itself made the route worse (1 marker became 19), which needs its own
look.

Not run
=======

Neither run reached the ECO, the final database or the views, and neither ran the sign-off
command or the own checks. So there are no views of the fixed flow yet: ``views/`` still holds
release 1.0's, which the fixed flow will not rebuild, since its route differs.

Layout
======

No layout picture: neither run wrote a final DEF.
