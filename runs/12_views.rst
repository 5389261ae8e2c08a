Run 12: hand-off views against flat timing
==========================================

`make handoff` (THREADS=2) built every view from run 12's final database
(69763e2): the GDS, the LEF abstract, Liberty per mode (full_rate, low_rate,
scan_shift) at SS, TT and FF, each written in a session of its own with one
corner loaded, the netlists with and without physical cells, SPEF at SS, TT
and FF, and the SDC of each mode. scripts/compare_views.tcl then timed a few
arcs of each interface on the block flat and on the views in a parent of
their own, in full_rate at each corner. Figures in ps; SRAM views are
typical only, so all are estimates. Excerpts of
build/pinyon_sched/views/compare_full_rate_{SS,FF}.rpt, without derates
(the models carry none):

.. code-block:: text

   full_rate at SS
   arc                                                view       flat difference
   req0_valid setup                                  119.6      118.9        0.8
   req0_valid hold                                   150.8      153.3       -2.5
   wd0_data[0] setup                                 -84.5      -85.5        1.0
   wd0_data[0] hold                                  174.8      176.8       -2.0
   req0_ready clock to output, latest                529.5      507.9       21.6
   req0_ready clock to output, earliest              519.8      475.9       43.9
   phy0_row_cmd[0] clock to output, latest           522.5      502.6       19.9
   phy0_row_cmd[0] clock to output, earliest         499.6      454.6       45.1
   phy0_wdata[0] clock to output, latest             499.0      477.7       21.3
   phy0_wdata[0] clock to output, earliest           490.7      448.1       42.7
   haddr[0] setup                                    233.3      236.1       -2.8
   haddr[0] hold                                     -76.9      -80.4        3.5
   hwdata[0] setup                                    88.5       90.8       -2.2
   hwdata[0] hold                                     -3.5       -5.2        1.7
   hrdata[0] clock to output, latest                 802.4      781.4       20.9
   hrdata[0] clock to output, earliest               798.3      312.3      486.0
   hreadyout clock to output, latest                 465.7      440.8       24.9
   hreadyout clock to output, earliest               451.9      307.8      144.1

   full_rate at FF
   arc                                                view       flat difference
   req0_valid setup                                   13.5       16.3       -2.8
   req0_valid hold                                   125.3      123.2        2.1
   wd0_data[0] setup                                -120.9     -118.2       -2.7
   wd0_data[0] hold                                  157.1      154.8        2.3
   req0_ready clock to output, latest                319.6      306.6       13.0
   req0_ready clock to output, earliest              319.1      292.7       26.4
   phy0_row_cmd[0] clock to output, latest           316.4      304.1       12.3
   phy0_row_cmd[0] clock to output, earliest         313.6      286.7       26.9
   phy0_wdata[0] clock to output, latest             306.4      293.1       13.2
   phy0_wdata[0] clock to output, earliest           305.0      279.0       26.0
   haddr[0] setup                                     82.1       84.7       -2.6
   haddr[0] hold                                     -14.4      -17.1        2.7
   hwdata[0] setup                                    23.7       26.1       -2.4
   hwdata[0] hold                                     22.5       20.3        2.2
   hrdata[0] clock to output, latest                 433.5      420.3       13.2
   hrdata[0] clock to output, earliest               432.6      178.1      254.4
   hreadyout clock to output, latest                 258.2      245.3       12.9
   hreadyout clock to output, earliest               254.1      179.0       75.1

Inputs agree within 3.5 ps at every corner, TT included. The latest
clock-to-output of the views is 20 to 25 ps later than flat at SS and 12 to
13 ps at FF, so the views are pessimistic there for setup at the parent. The
models hold each output's latest clock-to-output only, so their earliest is
the latest again, up to 486 ps later than flat on hrdata[0] at SS: hold on
the block's outputs must be timed flat or from the SPEF and netlist, as
doc/integration.rst says.
