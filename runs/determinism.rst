=====================================================================
determinism: what changes a stage's result
=====================================================================

``route_12``, a clean rebuild of release 1.0 on another machine of the same kind, wrote a
different database after the clock tree and its hold repair from the same placement, and its
detailed route then took another course (``runs/route_12.rst``). We reran the stages around that
point on this machine from ``route_11``'s own stage inputs, changing one factor at a time, to find
the factor that moves the result.

How the runs were made
======================

Each run started one flow step (``flow/terek_dce/clock.tcl``, ``clock_hold.tcl`` or
``route.tcl``) from a copy of ``route_11``'s input database in a folder of its own, with
``setarch -R`` as the flow uses it and an environment built by ``env -i`` from a fixed list of
variables, to which the factor under test was added. The clock-tree and hold steps ran at the
flow's 8 threads (the tree builder itself at one), detailed routing at 4 threads and was stopped
after its first optimization iteration, since ``route_12`` already differed there (16,527
violations against 16,356).

Results
=======

.. list-table::
   :header-rows: 1

   * - Factor changed
     - Clock tree (``4_1_cts.odb``)
     - Hold repair (``4_cts.odb``)
     - Detailed route, iteration 0
   * - None (control, working folder and build folder paths other than ``route_11``'s)
     - equal
     - equal
     - 16,356, log equal
   * - Environment 3,000 bytes larger (one variable)
     - equal
     - equal
     - 16,356, log equal
   * - Environment of 300 more variables, 63 KB, of random lengths
     - equal
     - equal
     - not run
   * - glibc told to use no processor feature beyond x86-64-v2 (``GLIBC_TUNABLES``
       ``glibc.cpu.hwcaps`` without AVX, AVX2, FMA, BMI, AVX-512 and the rest), which changes the
       maths library's code path
     - equal
     - equal
     - 16,356, log equal
   * - Stack limit unlimited, which moves every library and ``mmap`` region to the legacy
       bottom-up layout (seen in the process's memory map)
     - not run
     - equal
     - 16,356, log equal
   * - Working folder of another length (a second clone)
     - not run
     - equal (the control's)
     - 16,356, log equal
   * - 4 threads in place of 8
     - not run
     - not run
     - 16,356, equal to ``route_11`` at 8

"Equal" means byte-identical to ``route_11``'s file (``c4ebbdef34987ec3`` after the tree,
``7b23ee580ab34d43`` after hold repair). For detailed routing the log up to the end of iteration 0
(pin access, track assignment, the violation count by layer and type, wire length by layer) was
compared with the control's, apart from times and memory, and the count at 30% of iteration 1
(12,231) was equal where that point was reached.

The cause: the scan stage
=========================

The stages above were rerun from ``route_11``'s own inputs. A clean rebuild with the step
wrapper (below) but before the fix, whose steps therefore saw another environment than
``route_11``'s, was stopped in the tree stage once it had written ``3_1_gpl.odb`` byte-identical
to ``route_11``'s, but ``3_2_scan.odb`` and ``3_place.odb`` different, while ``3_place.def`` was
equal: the pattern of ``route_12``. Three runs of the scan stage alone from ``route_11``'s
``3_1_gpl.odb`` settled it:

.. list-table::
   :header-rows: 1

   * - Scan stage run
     - ``3_2_scan.odb``
     - Chains
   * - Control
     - ``82b8e1c98c28db51``
     - equal to ``route_11``'s
   * - Control again
     - ``82b8e1c98c28db51``
     - equal
   * - Environment 3,000 bytes larger
     - ``fa6b423f98efb35c``
     - equal
   * - ``route_11`` (its own environment)
     - ``4423243d433c07b8``
     - equal

The stage stitches the chains, then removes the scan output buffers that the new stitch leaves
driving nothing (53 here). It visited their nets in the order of ``lsort -unique`` on the nets'
object handles, and a handle's text carries the object's address, so the order followed the
process's memory layout, which the environment's size shifts. The same buffers went, and the
netlist, the chains and every object's name and number stayed equal, but the database's list
of free instance numbers came out in another order. The next stage numbers its new cells from
that list: after placement, 53 cells that it added (named after ``u_array.u_im2col.u_macro``) had
other numbers than in ``route_11``, with the DEF still equal. The clock-tree and hold stages
visit cells in that numbering. The tree stage, run from the rebuild's placement, wrote a log
equal to ``route_11``'s line for line and a database that differs (``e00c4c345a60e64f`` against
``c4ebbdef34987ec3``), as ``route_12``'s did after its hold repair, where detailed routing then
took another course.

The stage now visits the nets by name. Three runs of it, in the control environment, with the
environment 3,000 bytes larger, and with 300 more variables and the stack limit unlimited, wrote
the same ``3_2_scan.odb`` (``6a4fe8fd1c43e743``) and the same chains. The placement stage, run
twice from ``route_11``'s scan database in two environments, gave ``route_11``'s
``3_place.odb`` both times, so it adds no dependence of its own.

What the flow does about it
===========================

Besides the fix in the scan stage, the factors that a machine or a clone can change are fixed
for every OpenROAD step that writes a database or a view: it runs through
``flow/lib/openroad.sh``, with an environment of its own, a working folder of fixed path with
links to the build folder and the kit, paths relative to that folder, and a stack limit of
8,192 KiB. ``make signoff`` also writes ``toolchain.txt`` into the build folder: the checksum of
each tool, a checksum of the kit's LEF and Liberty files, glibc, the kernel, the processor and a
checksum of its feature flags, the stack limit and the transparent huge page setting, so that a
rebuild that still differs can be compared with this machine's line by line.

The views step through the wrapper, on ``route_11``'s final database, wrote the abstract, the
three timing models and both SDC files byte-identical to the committed ones (10 min at 8
threads).

Since the removal order is now by name, it is no longer ``route_11``'s, so the database's
numbering differs from ``route_11``'s from the scan stage on, and the route with it. Two clean
runs of the fixed flow in different environments, build folders and stack limits, ``route_13``
and ``route_14``, built byte-identical databases and logs through detailed routing and stopped
at the same point of the route stage's repair (``runs/route_13.rst``).

This machine's ``toolchain.txt``::

    tool openroad 612d115f42d6b5f4 /usr/local/bin/openroad.bin
    tool yosys bef4562caf082b5e /usr/local/bin/yosys
    tool klayout a9f76c7ab2657329 /usr/local/bin/klayout
    tool sta 1cb6355a36724d42 /usr/local/bin/sta
    tool verilator 0b5d925ff8df2ff5 /opt/sim/bin/verilator
    tool iverilog 54fa310a8ba218f3 /opt/sim/bin/iverilog
    tool signoff 3550f1a4fd63dd53 /opt/signoff/bin/signoff
    kit asap7 c1d7026f9d05753a
    glibc 2.41
    kernel 6.18.44-fc-v3296
    cpu Intel(R) Xeon(R) Processor @ 2.00GHz, family 6, model 85, 15 cores
    cpu_flags 1d77f312d877bbd7
    stack_limit 8192
    transparent_hugepage madvise

Another processor
=================

``route_17`` is a clean ``make gds THREADS=8`` of ``0568091`` in a fresh clone on a machine with
another processor, an AMD EPYC (family 23, model 1, 15 cores), with the same tools, kit, glibc
and stack limit as the Intel Xeon machine of ``route_13`` (its ``toolchain.txt`` lines differ
only in the kernel's build number, the processor and its feature flags). Every database that
it had written when this was recorded equals ``route_13``'s byte for byte: ``1_synth.v``,
``1_scan.v``, ``1_scan.odb``, ``2_floorplan.odb``, ``3_1_gpl.odb``, ``3_2_scan.odb``,
``3_2_scan_chains.txt``, ``3_place.odb``, ``3_place.def``, ``4_1_cts.odb`` and ``4_cts.odb``.
Its detailed route followed ``route_13``'s (16,387, 2,347 and 1,966 violations after iterations
0 to 2, one marker at the end), and from there every compared file equals ``route_15``'s and
``route_16``'s::

    equal    5_2_route.odb      b94b6aa9252f852c
    equal    5_route.moves      (the same two flops, the same places)
    equal    5_route.odb        453fb49d9b1aa5d3
    equal    5_3_eco.odb        ac3b382facbef850
    equal    6_final.odb        ee558591b165572c
    equal    6_final.def        8a84b54d6b953e91
    equal    6_final.v          c45ae237ef46d1de
    equal    every view: the abstract, the three timing models, the two SDC files, the six
             hand-off SDC files and the power netlist

``make gds`` took 3 h 9 min at 8 threads (detailed routing 45 min, the repair round 40 min), and
``make -j3 views`` 15 min. The views of ``route_17`` are those now committed. The sign-off
command has not been run on this build.

A third processor
=================

``route_18`` and ``route_19`` are clean runs of ``288b94b`` on an Intel Xeon of family 6,
model 106 (2.60 GHz), side by side, in different clones, build folders, environments and stack
limits. Both built every compared database and view byte for byte equal to ``route_15``,
``route_16`` and ``route_17`` (``runs/route_18.rst``), and their sign-off gave SIGNOFF PASS,
with ``rebuilt`` 12 of 12 in the release run. Their ``toolchain.txt``::

    kernel 6.18.44-fc-v5701
    cpu Intel(R) Xeon(R) Processor @ 2.60GHz, family 6, model 106, 15 cores
    cpu_flags 9361988ae06058cf
    stack_limit 16384

with the tool, kit and glibc lines of the machine above.
