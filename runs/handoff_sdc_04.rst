=====================================================================
handoff_sdc_04: hand-off SDC of release 1.1 with the reset mends
=====================================================================

``runs/handoff_sdc_03.rst`` compared release 1.1's hand-off SDC files of ``route_20`` with the
implementation's constraints, before the reset mends and the new constraints of release 1.1
(``scan_en`` timed in shift mode, SRAM macro derates per corner). The files now in
``views_eco1/`` come from ``eco1_trial_09``, the layout with the mends, whose shift files leave
``scan_en`` free and give it the port budget. This record repeats the comparison on them.

What was run
============

``scripts/compare_handoff_sdc.sh`` (what ``make check-handoff-sdc`` calls) from a clone of commit
``077d8cf`` (script and timing script as of ``f62c369``), called directly at 2 threads with
``BUILD_DIR`` set to ``eco1_trial_09``'s ECO folder (``6_final.odb`` SHA-256 ``17d7fd661b68...``),
``CONSTRAINTS_DIR`` set to release 1.1's patched constraints (``build/eco1/constraints``, as ``make
eco1`` writes them) and the views that ``make eco1-views`` had written there, which equal the 12
files committed in ``views_eco1/`` (compared with ``cmp``). As before, each of the six sessions
times the routed block at one corner under the implementation's constraints in OpenROAD on
``6_final.odb`` and under the hand-off file in a fresh OpenSTA session on ``6_final.v``, both with
the corner's cell Liberty, the SRAM views and ``6_final.spef``. Result::

    compare_handoff_sdc: PASS, every slack within 0.01 ps

The group ``scan`` holds ``scan_en`` beside ``scan_in`` and ``scan_out``; in shift mode its setup
slack is the block's worst (+4,597.2 ps at SS), where ``route_20``'s files, with ``scan_en`` held
at 1, gave +6,578.2 ps for the group (``runs/handoff_sdc_03.rst``).

Reference registers
===================

From the files' headers, ps at the register's ``CLK`` pin (the same in both modes):

======  ==================================================  =======  =======  ========================  =======  =======
Corner  ``clk`` reference                                   Late     Early    ``apb_pclk`` reference    Late     Early
======  ==================================================  =======  =======  ========================  =======  =======
SS      ``u_array.g_row[2].g_column[2].u_pe.drain_sum[2]``  339.212  286.995  ``u_apb.cfg_scale[350]``  348.822  305.188
TT      ``u_interp.g_slot[0].neighbor_pixel[254]``          249.362  213.155  ``u_apb.cfg_scale[333]``  257.394  225.937
FF      ``u_array.g_row[2].g_column[1].u_pe.weight[5]``     199.792  171.689  ``u_apb.cfg_scale[38]``   203.493  179.281
======  ==================================================  =======  =======  ========================  =======  =======

Release 1.0.1's ``clk`` reference at SS arrives at 339.084 ps late and 286.871 ps early
(``runs/handoff_sdc_02.rst``), so 1.1's lies 0.13 ps later.

Slacks
======

Functional mode, in ps, as timed under the hand-off files; the last column is the largest
difference of the hand-off file's figures from the implementation's in that row:

=========  =========  ========  =========  ========  =========  =======  ==========
Group      SS setup   SS hold   TT setup   TT hold   FF setup   FF hold  Difference
=========  =========  ========  =========  ========  =========  =======  ==========
``fill``     +16.441   +44.092   +138.624   +26.588   +209.867  +18.072       0.001
``offs``     +27.855   +60.248   +155.350   +35.308   +225.601  +13.217       0.001
``out``      +14.660   +30.777    +92.910   +23.383   +133.519  +19.471       0.001
``rst_n``    +96.758   +62.864   +183.709   +31.155   +231.098  +14.229       0.000
``scan``    +123.250   +23.748   +189.814   +13.490   +225.139   +6.606       0.001
``apb``    +1480.001   +32.710  +1750.880   +15.554  +1906.574   +7.945       0.000
``irq``    +2143.671  +157.907  +2210.114  +101.950  +2248.225  +69.854       0.001
all paths    +12.856   +23.748    +92.910   +13.490   +133.519   +3.410       0.001
=========  =========  ========  =========  ========  =========  =======  ==========

Scan shift mode:

=========  =========  ========  =========  ========  =========  =======  ==========
Group      SS setup   SS hold   TT setup   TT hold   FF setup   FF hold  Difference
=========  =========  ========  =========  ========  =========  =======  ==========
``fill``   +6428.440   +44.092  +6550.624   +26.588  +6621.867  +18.072       0.001
``offs``   +6397.908   +60.248  +6540.423   +35.308  +6616.564  +13.217       0.001
``out``    +6491.723   +30.777  +6588.909   +23.383  +6629.519  +19.471       0.001
``rst_n``  +6592.758   +62.864  +6679.709   +31.155  +6727.098  +14.229       0.001
``scan``   +4597.166   +23.748  +5236.199   +13.490  +5529.311   +6.606       0.001
``apb``    +5980.001   +32.710  +6250.880   +15.554  +6406.574   +7.945       0.000
``irq``    +6643.670  +157.907  +6710.114  +101.950  +6748.225  +69.854       0.001
all paths  +4597.166   +23.748  +4695.624   +13.490  +4740.664   +3.410       0.001
=========  =========  ========  =========  ========  =========  =======  ==========

The rows of all paths equal the sign-off command's slack check of ``eco1_trial_09`` to the 0.1 ps
that it reports (``runs/eco1_trial_09.rst``).

What was not run
================

The files were read only in OpenSTA, which stands in for the chip team's timer. The comparison is
not part of ``make signoff``; the release run judges the files through ``rebuilt``. The bad input
of ``handoff_sdc_01`` (swapped ``-max`` and ``-min`` arrivals) was not planted again.
