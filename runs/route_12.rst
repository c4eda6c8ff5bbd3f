=====================================================================
route_12: release 1.0 rebuilt on another machine
=====================================================================

This run was made on another machine of the same kind as the one that made every other record
here (Intel Xeon, family 6, model 85, 15 cores, a stack limit of 8,192 KiB). Its build folder and
logs are not kept with the project, so this record holds only the figures and checksums that the
run reported. They are marked as such in ``runs.csv``.

``make signoff THREADS=8 SIGNOFF_FLAGS=--release`` ran in a fresh clone of ``43a1d36`` (release
1.0's design, constraints and flow, with the records that followed it), beside the locked limits,
with an empty build folder, uninterrupted, in 4 h 0 min. It ended::

    SIGNOFF FAIL terek_dce (not signed off): 30 passed; failed: rebuilt; not applicable: frozen, antenna, levels

``rebuilt`` found the abstract and both SDC files equal to the committed ones, and the three
timing models different in 97 (SS), 76 (TT) and 67 (FF) entries beyond the tolerance. Three of
them, committed against built, at FF:

.. list-table::
   :header-rows: 1

   * - Entry
     - Committed
     - Built
   * - ``fill_valid`` capacitance
     - 0.9781 fF
     - 0.9496 fF
   * - ``out_ready`` rise constraint
     - 30.49 ps
     - 31.48 ps
   * - ``apb_prdata[24]`` cell rise
     - 292.93 ps
     - 296.31 ps

Every other check passed, ``faults`` (9 of 9) and ``record`` (19 of 19) among them, and every own
check passed.

Where the runs part
===================

The stage figures equal ``route_11``'s through global routing: 2,601 (func) and 40 (shift) hold
buffers after the tree at -1.5 and -5.3 ps, 588,408 um of global route, -41.0 ps before and
-8.4 / -28.5 ps after its repair, 419 hold buffers. Detailed routing then took another course.

.. list-table::
   :header-rows: 1

   * - Figure
     - route_11
     - route_12
   * - Violations after iteration 0
     - 16,356
     - 16,527
   * - Violations after iteration 1
     - 2,369
     - 2,328
   * - Violations after iteration 2
     - 1,944
     - 1,926
   * - Iterations to 0 violations
     - 24
     - 22
   * - Wire length
     - 459,329 um
     - 459,346 um
   * - Vias
     - 740,617
     - 740,895
   * - ECO swaps
     - 1
     - 0
   * - Setup WNS func SS / TT / FF
     - +12.3 / +91.6 / +131.7 ps
     - +12.1 / +90.4 / +131.2 ps
   * - Hold WNS func FF, shift FF
     - +3.4, +3.4 ps
     - +3.3, +3.1 ps
   * - IR drop, power
     - 2.21%, 90.15 mW
     - 2.20%, 90.15 mW

SHA-256 of the files, ``route_11`` against ``route_12`` (first 16 digits):

::

    1_synth.v      e95d30ddf407722a  e95d30ddf407722a  equal
    3_place.def    59df8bde0b1c1128  59df8bde0b1c1128  equal
    4_cts.odb      7b23ee580ab34d43  a8c296522c95a9bd  differs
    5_1_grt.odb    ef1f8df9a8badc0a  1b2abb5e850e03da  differs
    5_2_route.odb  02c03969a60ac039  a5391490c00db740  differs
    6_final.def    dfffab1b79825fa9  a454a55b9a85f713  differs
    6_final.v      8047ad0d9f75a60c  e3132c651c2887e8  differs

The first file that differs is the database after the tree and its hold repair. The placement
written as DEF is equal. The database after global routing is no guide here, since ``route_10``
and ``route_11`` on this machine wrote different bytes for it and equal DEF, guides and access
points. The search for the cause is recorded in ``runs/determinism.rst``.
