==============================================
cts_02: dedicated SRAM clock branches
==============================================

The SRAM clock pins now get their own ungated branches (``build_macro_branches`` in
``flow/lib/clock_tree.tcl``): a BUFx12f beside the nearest tree net that arrives early enough
drives a wire to a BUFx4 at the pin, and BUFx4 stages are added at the macro until the pin lands
about 50 ps before the mean register arrival. The nets near the banks arrive no earlier than about
184 ps, so most branches start on upper nets 30 to 100 um away.

The figures are from a rebuild of the whole flow at the commit of this record (synthesis, scan
stitch by placement, placement and clock tree, ``BUILD_DIR=build/cts2``, 4 threads). It is the
first run of the clock tree on the placement-stitched netlist, so it differs from ``cts_01`` in
the scan stitch as well as in the SRAM branches. A run of the new branches alone on the
``place_02`` placement read -42.3 / -105.0 ps, hold +8.8 ps and 1,119 hold buffers, with the
SRAM advance taken from its log before legalization; no clock report was made of it.

=========================  ================  ================
                           cts_01            cts_02
=========================  ================  ================
Setup WNS / TNS (SS)       -42.6 / -157 ps   -53.5 / -117.0 ps
Hold WNS (FF)              +9.3 ps           +5.4 ps
Hold buffers               1,664             2,011
Cells                      80,406            79,947
Register skew (SS)         85.0 ps           68.7 ps
SRAM pins against mean     5 to 94 ps late   29 to 43 ps early
Port registers (SS)        +/-37.6 ps        +/-20.2 ps
=========================  ================  ================

From ``scripts/clock_report.tcl`` at SS::

    group                   sinks     mean      min      max   skew    +/-
    SRAM clock pins            11    271.4    267.7    281.8   14.1   10.4
    registers                8824    310.4    276.2    344.9   68.7   34.5
    free registers            948    322.6    314.8    334.5   19.7   11.9
    port registers            550    309.5    289.3    326.3   37.0   20.2

The SRAM advance and the port-register window are now met. Setup is not: the worst endpoints are
still the enables of the two fill clock gates. Their path starts at the ``fill_valid`` port
(arriving at 831.7 ps) and the gate's clock leaves 903.4 ps, of which 80 ps is the gate's setup
time at an 86 ps enable slew, so repair cannot fix it. Moving the gates does not help (they sit
within 0.6 um of their enable drivers). A buffer level ahead of those gates' clock pins would give
about 20 to 25 ps and still keep their registers inside the port window; that has not been run.
Where the hold buffers of this run end was not examined.

Not checked: clock-pin slew at the typical corner (worst over SS and FF 64.2 ps at the im2col
``wclk`` pin, against 60 ps at typical), routing and shift mode.
