Run 10: wire estimates against extraction
=========================================

After repair on global-route parasitics, run 09's route stage reported a
worst setup slack of +6.94 ps, and the extracted wires of the same design
gave -71.9 ps. This record holds the flow's two wire estimates against the
sign-off extraction of run 09, net by net and endpoint by endpoint, and
derives the corrected figures of flow/wire_rc.tcl. Both were produced by scripts/rc_correlation.tcl (the
OpenROAD sessions) and scripts/rc_correlation.py (the tables and the fit).

Every session read run 09's routed database (final/final.odb, RTL b0496aa,
66,475 cells) with the SS views alone and constraints/full_rate.sdc, as the
sign-off times setup. The extracted session read the sign-off's SS.spef
(rcx_patterns.rules, with the cut resistances of the platform) and gave the
sign-off's figure:

.. code-block:: text

   == extracted
   worst slack max -71.90
   tns max -3092.97

The estimate sessions sourced setRC.tcl and, as the clock tree stage does,
set_wire_rc -clock -layer M5. The placement estimate was taken on the
routed placement. For the global-route estimate the routed wires of all
67,788 nets were removed and global_route was run again with the route
stage's layers (signals M2-M7, clock M4-M7) and 0.25 adjustment. It
reached no overflow with 877,961 um, close to the 876,849 um of run 08's
route stage. Each comparison is on the same
netlist and placement as the SPEF.

Nets were put in three kinds by what the placement estimate did with them.
It gave the clock figures to only 343 of the tree's nets ("clock" below),
those near the root and into the clock gates. The other 669 ("leaf"), most
of them named as leaves by the tree builder, got the signal figures, as did
all other nets. The length bins are those of the routed wire (short under
10 um, medium 10 to 50 um, long 50 um and more). C is the total wire capacitance with coupling counted to ground,
R the sum of all resistors, and D the wire delay from driver to each load
at SS, each summed over the bin before the ratio is taken.

Platform figures
----------------

.. list-table:: estimate / extracted, setRC.tcl, 66,360 nets with two pins or more
   :header-rows: 1

   * - nets
     - count
     - place C
     - place R
     - place D
     - GR C
     - GR R
     - GR D
   * - signal short
     - 52,095
     - 0.95
     - 0.58
     - 0.52
     - 1.16
     - 1.38
     - 1.07
   * - signal medium
     - 8,689
     - 0.84
     - 0.74
     - 0.57
     - 0.87
     - 1.04
     - 0.90
   * - signal long
     - 4,564
     - 0.80
     - 0.85
     - 0.81
     - 0.86
     - 1.00
     - 1.06
   * - clock medium
     - 47
     - 1.15
     - 0.97
     - 0.83
     - 1.24
     - 1.24
     - 1.20
   * - clock long
     - 89
     - 1.09
     - 0.91
     - 0.85
     - 1.22
     - 1.09
     - 1.21
   * - leaf medium
     - 427
     - 0.97
     - 0.62
     - 0.50
     - 1.03
     - 1.22
     - 1.28
   * - leaf long
     - 143
     - 0.86
     - 0.82
     - 0.68
     - 0.92
     - 1.16
     - 1.12

Both estimates put too little capacitance on the signal nets that carry
timing, 16 to 20% at placement and 13 to 14% at global route. Fitted on the
routed lengths, the extraction gives 0.209, 0.177, 0.205, 0.210, 0.184 and
0.201 fF/um on M2 to M7, where the platform's figures are 0.185, 0.154,
0.189, 0.172, 0.176 and 0.147. setRC.tcl says that its figures were
correlated on other designs. At placement the Steiner tree is also 5 to 9%
shorter than the routed wire of medium and long nets. The global router's
length is close to the routed one once the estimate's own count is taken
(it counts 0.87 of what report_wire_length gives), but the detailed router
puts only 58% as much wire on M2 and moves it up.

Total resistance is a poor guide to delay here. The routed nets carry via
stacks and pin stubs at every load (net9419 below has 219 vias), which add
to the sum but hardly to the delay to a load. Their figures are given, but
the resistance was fitted to the delays.

On the worst 300 endpoints of the extraction, the estimates were optimistic
on average by 88 ps at placement and 49 ps at global route. The route
stage's setup margin of 40 ps left 40 of the 122 failing endpoints above it.

Worst path
----------

The column pick of channel 0 (closing_q[6] to col_bank_q[9] of
u_channel0.u_selector) in each session, in ps:

.. list-table::
   :header-rows: 1

   * - parasitics
     - launch clock
     - data path
     - capture clock and CRPR
     - setup
     - slack
   * - placement, setRC.tcl
     - 411.1
     - 886.3
     - 405.3
     - 32.8
     - +109.9
   * - global route, setRC.tcl
     - 422.4
     - 956.0
     - 415.3
     - 30.5
     - +41.0
   * - placement, wire_rc.tcl
     - 415.3
     - 968.5
     - 409.5
     - 34.4
     - +26.0
   * - global route, wire_rc.tcl
     - 430.0
     - 996.4
     - 423.1
     - 32.6
     - -1.4
   * - extracted
     - 394.3
     - 1062.7
     - 387.2
     - 36.7
     - -71.9

The clock does not contribute, since the capture side less the launch side
is -7.1 ps under global route and in extraction alike. The miss is in the
data path, and two nets carry more than half of it:

.. code-block:: text

   extracted
     24   42.6   27.3   42.2  589.4 ^ place9419/Y (BUFx10_ASAP7_75t_L)
      9    8.6   62.1  164.0  753.4 ^ place9418/Y (BUFx2_ASAP7_75t_L)
      1   18.6  106.0   50.3 1443.0 ^ _065950_/Y (OR4x2_ASAP7_75t_SL)
                111.8   14.0 1457.0 ^ u_channel0.u_selector.col_bank_q[9]$_DFF_P_/D
   global route, setRC.tcl
     24   34.6   33.0   40.7  616.4 ^ place9419/Y (BUFx10_ASAP7_75t_L)
      9    8.0   57.0  129.5  746.0 ^ place9418/Y (BUFx2_ASAP7_75t_L)
      1    8.8   50.8   33.4 1374.2 ^ _065950_/Y (OR4x2_ASAP7_75t_SL)
                 51.9    4.2 1378.4 ^ u_channel0.u_selector.col_bank_q[9]$_DFF_P_/D

.. list-table::
   :header-rows: 1

   * - net
     - routed length (global route)
     - C extracted
     - C global route, setRC.tcl / wire_rc.tcl
     - delay to the load, extracted
     - delay, global route, setRC.tcl / wire_rc.tcl
   * - net9419 (to place9418/A)
     - 148 um, 219 vias (152 um, 78 vias)
     - 30.4 fF
     - 21.7 / 25.7 fF
     - 88.8 ps
     - 62.4 / 63.1 ps
   * - col_bank[9] (to col_bank_q[9]/D)
     - 83 um on M5 to M7 (56 um on M7)
     - 18.0 fF
     - 8.2 / 11.5 fF
     - 13.3 ps
     - 4.0 / 5.4 ps

The routed wire of net9419 is as long as its global route but has nearly
three times its vias, and col_bank[9] was routed 47% longer than its global
route. Per-um figures cannot bring such nets to their extracted values, so
this path stays 70 ps optimistic under the corrected global-route estimate
and is left to the margin below and to its own repair.

Corrected figures
-----------------

The layer capacitances were fitted by least squares, without negative
values, to the extracted totals against each net's global-route length on
each layer, scaled so that the platform's figures give back the estimate's
own capacitance. The layer resistances take their shape across the layers
from the same fit on total resistance, less the estimate's own via and pin
part. Their level, and the placement resistances, were then set so that the
estimate's wire delays to the loads of nets of 10 um and more match the
extracted ones, taking the pins' share of each load (0.6 fF a pin) as
fixed. The placement capacitances were fitted through the origin to the
extracted totals against the Steiner length.

.. list-table:: kohm/um and fF/um
   :header-rows: 1

   * - wire
     - R, setRC.tcl
     - R, wire_rc.tcl
     - C, setRC.tcl
     - C, wire_rc.tcl
   * - M2
     - 0.0462
     - 0.0274
     - 0.185
     - 0.203
   * - M3
     - 0.0363
     - 0.0349
     - 0.154
     - 0.179
   * - M4
     - 0.0203
     - 0.0201
     - 0.189
     - 0.215
   * - M5
     - 0.0193
     - 0.0192
     - 0.172
     - 0.197
   * - M6
     - 0.0119
     - 0.0120
     - 0.176
     - 0.187
   * - M7
     - 0.0125
     - 0.0125
     - 0.147
     - 0.204
   * - signal
     - 0.0323
     - 0.0388
     - 0.173
     - 0.214
   * - clock
     - 0.0193 (M5)
     - 0.0243
     - 0.172 (M5)
     - 0.156

The low M2 resistance gives back what the router puts on M2 and the
detailed router moves up. The via resistances stay as in setRC.tcl, which
has the cut figures of the sign-off.

Check
-----

The same sessions were run again with flow/wire_rc.tcl sourced after the
M5 clock line. With the new layer figures loaded, the global route came
out 0.08% longer (878,666 um).

.. list-table:: estimate / extracted, wire_rc.tcl
   :header-rows: 1

   * - nets
     - place C
     - place R
     - place D
     - GR C
     - GR R
     - GR D
   * - signal short
     - 1.17
     - 0.65
     - 0.62
     - 1.30
     - 1.19
     - 0.91
   * - signal medium
     - 1.03
     - 0.88
     - 0.74
     - 0.99
     - 0.91
     - 0.79
   * - signal long
     - 0.98
     - 1.01
     - 0.98
     - 0.98
     - 0.90
     - 1.02
   * - clock medium
     - 1.05
     - 1.13
     - 0.92
     - 1.42
     - 1.17
     - 1.10
   * - clock long
     - 0.99
     - 1.09
     - 0.95
     - 1.39
     - 1.06
     - 1.21
   * - leaf medium
     - 1.20
     - 0.72
     - 0.63
     - 1.16
     - 1.04
     - 1.08
   * - leaf long
     - 1.07
     - 0.97
     - 0.89
     - 1.04
     - 1.02
     - 1.02

Signal nets of 10 um and more now keep a spread of 0.85 to 1.30 at
placement and 0.83 to 1.25 at global route (10th to 90th percentile of the
per-net capacitance ratio), against 0.69 to 1.05 and 0.73 to 1.10 before.
Short nets are now overestimated, which costs little delay. The tree nets
read about 40% high in capacitance at global route, where they share the
layer figures of the signal nets, and the leaves stay short of delay at
placement because they can only take the signal figures.

.. list-table:: setup slack, estimate less extracted, on the worst 300 endpoints of the extraction (ps)
   :header-rows: 1

   * - estimate
     - mean
     - median
     - 95th percentile
     - largest
   * - placement, setRC.tcl
     - 88.1
     - 86.2
     - 138.2
     - 169.2
   * - global route, setRC.tcl
     - 48.6
     - 48.0
     - 86.5
     - 117.0
   * - placement, wire_rc.tcl
     - 13.3
     - 10.7
     - 59.6
     - 83.6
   * - global route, wire_rc.tcl
     - 8.8
     - 4.7
     - 50.0
     - 73.5

Over the worst 100 and 1000 endpoints the 95th percentile at global route
is 59.8 and 44.2 ps. Taken over the 300 endpoints that global route itself
finds worst, it is 41.8 ps. Of the 122 endpoints that fail in extraction,
43 have a global-route slack of 0 or more with wire_rc.tcl, 8 of 40 ps or
more and 1 of 50 ps or more (before: 108, 40 and 30).

A setup margin of 50 ps at global route therefore covers the remaining
spread, with wire_rc.tcl sourced in the route stage. At placement and tree
repair the same measure gives 60 ps. These margins hold for this netlist.
Repair with the new figures will insert buffers and move cells, so the next
run should be measured the same way.

Use in the flow
---------------

flow/wire_rc.tcl must be sourced after setRC.tcl. In the clock tree stage,
set_wire_rc -clock -layer M5 reads the technology LEF's M5 figures, not
those of set_layer_rc, so it must come before wire_rc.tcl or be removed,
or the tree keeps the old figures.

The figures were fitted at SS. The sign-off extracts every corner with the
one rule set of the kit (its SS and FF files are the same), so they serve
the FF corner too.

Not checked
-----------

- Hold and the FF corner, low_rate and scan_shift.
- A flow run with the corrected figures, and how its repair responds.
- Nets driven from a port (no driver pin) are not in the delay columns. The
  16 scan_in buffer nets, whose names the SPEF escapes, had no extracted
  parasitics in the extracted session.
- The 0.6 fF pin capacitance in the resistance fit is a typical input pin
  of the library and not read from each load.
- The global route was run again on the routed database, with no repair
  inside it. Run 09's own global route, as the route stage left it, is not
  kept in its database.

The sessions, from the repository root, one at a time on 3 threads:

.. code-block:: text

   RC_DATABASE=build/pinyon_sched/final/final.odb RC_OUT=rc/stock \
     openroad -no_splash -no_init -threads 3 -exit scripts/rc_correlation.tcl
   RC_DATABASE=build/pinyon_sched/eco/eco.odb RC_SPEF=.../parasitics/SS.spef RC_OUT=rc/extracted \
     openroad -no_splash -no_init -threads 3 -exit scripts/rc_correlation.tcl
   RC_DATABASE=build/pinyon_sched/final/final.odb RC_WIRE_RC=flow/wire_rc.tcl RC_OUT=rc/corrected \
     openroad -no_splash -no_init -threads 3 -exit scripts/rc_correlation.tcl
   scripts/rc_correlation.py --stock rc/stock --extracted rc/extracted --spef .../parasitics/SS.spef \
     --corrected rc/corrected --write flow/wire_rc.tcl
