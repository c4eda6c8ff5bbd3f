=====================================
scan_01: scan chains stitched by placement
=====================================

The synthesis stitch orders each chain by instance name, so consecutive flops can sit at opposite
ends of the die. ``flow/terek_dce/scan.tcl`` now cuts that stitch after global placement and
re-stitches the eight chains by location: chain 0 takes the 710 APB flops, the lockup latch
``scan_lockup_latch_0`` and the 482 core flops nearest them, and the other core flops are cut into
seven vertical strips of equal count, each ordered as a column serpentine. Neither a chain's last
flop nor the flop ahead of the latch is a synchronizer stage.

Run on the global placement of ``place_02`` (``build/scan``), with placement then finished by a
copy of ``place.tcl`` that reads the re-stitched database:

=====================  ==================  ==================
                       synthesis stitch    placement stitch
=====================  ==================  ==================
Chain lengths          1,191 to 1,192      1,191 to 1,192
Stitch wire (HPWL)     36,927.5 um         21,011.0 um
Setup WNS / TNS (SS)   -2.0 / -2.4 ps      -0.7 / -1.5 ps
Hold WNS (FF)          +9.9 ps             +10.0 ps
Placed cells           76,091              76,136
=====================  ==================  ==================

``scripts/scan_shift.sh`` shifted a pattern through every chain of both netlists in Icarus
(``scan_en`` and ``test_mode`` high, both clocks at 10 ns) and saw it at each ``scan_out`` after
exactly the chain's length, with no mismatch or unknown (110 s and 139 s). It failed, as it
should, on a netlist with one SI connection cut (at the trace) and with one flop's SE tied low
(126 mismatches on chain 2).

Not checked: shift-mode timing and sign-off's crossing check on the new stitch.
