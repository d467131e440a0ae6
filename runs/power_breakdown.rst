Power breakdown
===============

Release 1.5 recovers power from the measured breakdown of release 1.4,
largest share first. This record gives that breakdown for release 1.4's
closing run on commit 1fa32d7. The figures are those of sign-off's power
check on the final netlists of the slice and of the fixed top, with their
extracted parasitics, at the typical corner. The activity is that of the
traversal workload, which the testbench runs on each netlist at the
signed-off periods (1.111 ns on ``clk``, 1.25 ns on ``bus_clk``), and it
covers every pin: 92,252 in the slice and 270,698 in the top. Glitch power is
left out, because the activity comes from a run without cell delays. The
macros have typical-only abstract views, so every figure that contains macro
power is an estimate.

The tables were written by ``make power-breakdown`` from each run's
``report.json`` and its per-instance table (``power/instances.tsv``). You can
write them for another run by giving its folders as ``POWER_SLICE_RUN`` and
``POWER_TOP_RUN``. Release 1.4's top was signed off as the configuration of
its metal-only fix, so the top's tables carry the name
``tsc_top_enable_guard``.

A unit is the first level of an instance's hierarchical name. The cells that
the flow adds at the top of the hierarchy have rows of their own, by the
names that the flow gives them:

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - row
     - names
   * - clock tree
     - ``clkbuf_*`` from the tree builder, ``clock_trunk_*``, ``clock_macro_*`` and ``clock_gate_delay_*`` from the project's clock scripts
   * - hold repair
     - ``hold<N>``
   * - timing repair
     - ``rebuffer<N>``, ``remap<N>`` (also ``split``, ``place`` and ``clone``, which these runs do not contain)
   * - slew and load repair
     - ``load_slew<N>``, ``max_length<N>`` (also ``max_cap``, ``fanout`` and ``wire``, which these runs do not contain)
   * - port buffers
     - ``input<N>``, ``output<N>``, the top's ``landing_*`` and ``test_mode_pin_buffer``
   * - spares
     - ``spare_*``
   * - taps and fill
     - ``TAPCELL``, ``FILLER`` and ``DECAP`` cells
   * - (top level)
     - every other cell without a hierarchy, which is the logic that synthesis flattened and a few top-level registers

The cell classes are taken in this order. Macros are the SRAM macros and, at
the top, the slices. Spares are the cells named ``spare_*``, whatever their
kind, and taps and fill the ``TAPCELL``, ``FILLER`` and ``DECAP`` cells.
Clock gates are ``ICG`` cells, and flops are ``DFF``, ``SDF``, ``DHL`` and
``DLL`` cells. Clock buffers are buffers and inverters with the clock tree's
names. A trace of both final netlists from every clock pin found no other
cell on a clock net, and at both levels the clock buffers and gates give
exactly sign-off's clock figure. Hold buffers are the ``hold<N>`` cells and
every ``HB`` delay cell, which puts 567 cells of the other repairs in the
slice and 5,865 at the top into this class. Tie cells count as
combinational, since they never switch and their leakage rounds to 0.000 mW,
except that those of the spare groups count as spares.

Each table gives a share of the instance table (``of table``) and a share
of the level's figure (``of power_mw``). The instance table holds what the
cells' views give. Sign-off adds 1.5 mW for each ``fakeram7_128x64`` bank and
0.4 mW for each ``fakeregfile_64x64`` context macro from the slice's limits
to what their views give, and at the top it counts each slice at its own
run's figure in place of the slice's view, which the instance table gives as
0 W. The last table of each level shows these additions and compares the
sum with ``report.json``. Note that the report's internal, switching and
leakage figures leave the additions out, while its clock, sequential,
combinational and macro figures include them.

Slice
-----

.. list-table:: tsc_slice: power by kind, mW
   :header-rows: 1
   :widths: 50 15 15

   * - figure
     - mW
     - share
   * - internal
     - 19.384
     - 65.7%
   * - switching
     - 3.001
     - 10.2%
   * - leakage
     - 0.697
     - 2.4%
   * - internal + switching + leakage
     - 23.082
     - 78.3%
   * - clock
     - 1.257
     - 4.3%
   * - sequential
     - 2.856
     - 9.7%
   * - combinational
     - 3.641
     - 12.3%
   * - macro
     - 21.729
     - 73.7%
   * - clock + sequential + combinational + macro
     - 29.482
     - 100.0%
   * - **total (power_mw)**
     - **29.482**
     - 100.0%
   * - cell area, um2
     - 3,196.3
     -

Internal, switching and leakage leave out the 6.400 mW that sign-off counts
for macros and hardened blocks beyond their views. The four groups include
it.

.. list-table:: tsc_slice: instance table by unit, mW
   :header-rows: 1
   :widths: 30 10 10 10 10 10 10 10

   * - unit
     - cells
     - internal
     - switching
     - leakage
     - total
     - of table
     - of power_mw
   * - u_line_banks
     - 435
     - 10.204
     - 0.115
     - 0.517
     - 10.836
     - 46.9%
     - 36.8%
   * - u_context
     - 269
     - 5.129
     - 0.033
     - 0.129
     - 5.291
     - 22.9%
     - 17.9%
   * - (top level)
     - 12,969
     - 0.990
     - 0.946
     - 0.020
     - 1.956
     - 8.5%
     - 6.6%
   * - clock tree
     - 204
     - 0.504
     - 0.742
     - 0.001
     - 1.247
     - 5.4%
     - 4.2%
   * - slew and load repair
     - 2,732
     - 0.322
     - 0.583
     - 0.012
     - 0.917
     - 4.0%
     - 3.1%
   * - u_working
     - 538
     - 0.797
     - 0.056
     - 0.001
     - 0.854
     - 3.7%
     - 2.9%
   * - timing repair
     - 2,275
     - 0.169
     - 0.349
     - 0.005
     - 0.523
     - 2.3%
     - 1.8%
   * - u_read_stage
     - 360
     - 0.369
     - 0.024
     - 0.001
     - 0.394
     - 1.7%
     - 1.3%
   * - u_input_queue
     - 653
     - 0.251
     - 0.011
     - 0.002
     - 0.264
     - 1.1%
     - 0.9%
   * - u_spill
     - 631
     - 0.207
     - 0.000
     - 0.002
     - 0.208
     - 0.9%
     - 0.7%
   * - u_response
     - 134
     - 0.169
     - 0.008
     - 0.000
     - 0.178
     - 0.8%
     - 0.6%
   * - port buffers
     - 691
     - 0.069
     - 0.095
     - 0.005
     - 0.168
     - 0.7%
     - 0.6%
   * - u_ray_state
     - 129
     - 0.144
     - 0.000
     - 0.000
     - 0.144
     - 0.6%
     - 0.5%
   * - hold repair
     - 1,154
     - 0.059
     - 0.041
     - 0.000
     - 0.100
     - 0.4%
     - 0.3%
   * - u_reset_sync
     - 2
     - 0.002
     - 0.000
     - 0.000
     - 0.002
     - 0.0%
     - 0.0%
   * - taps and fill
     - 25,454
     - 0.000
     - 0.000
     - 0.000
     - 0.000
     - 0.0%
     - 0.0%
   * - **instance table**
     - 48,630
     - 19.384
     - 3.001
     - 0.697
     - 23.082
     - 100.0%
     - 78.3%

.. list-table:: tsc_slice: instance table by cell class, mW
   :header-rows: 1
   :widths: 30 10 10 10 10 10 10 10

   * - class
     - cells
     - internal
     - switching
     - leakage
     - total
     - of table
     - of power_mw
   * - clock buffers
     - 204
     - 0.504
     - 0.742
     - 0.001
     - 1.247
     - 5.4%
     - 4.2%
   * - clock gates
     - 15
     - 0.008
     - 0.002
     - 0.000
     - 0.010
     - 0.0%
     - 0.0%
   * - flops
     - 3,075
     - 2.723
     - 0.124
     - 0.008
     - 2.856
     - 12.4%
     - 9.7%
   * - macros
     - 5
     - 14.563
     - 0.121
     - 0.644
     - 15.329
     - 66.4%
     - 52.0%
   * - hold buffers
     - 1,721
     - 0.106
     - 0.103
     - 0.001
     - 0.210
     - 0.9%
     - 0.7%
   * - spares
     - 0
     - 0.000
     - 0.000
     - 0.000
     - 0.000
     - 0.0%
     - 0.0%
   * - taps and fill
     - 25,454
     - 0.000
     - 0.000
     - 0.000
     - 0.000
     - 0.0%
     - 0.0%
   * - combinational
     - 18,156
     - 1.480
     - 1.909
     - 0.042
     - 3.431
     - 14.9%
     - 11.6%
   * - **instance table**
     - 48,630
     - 19.384
     - 3.001
     - 0.697
     - 23.082
     - 100.0%
     - 78.3%

* (top level) holds 12,969 cells (1.956 mW), of which 12,949 (1.933 mW)
  carry synthesized names with no unit, because synthesis flattened the
  logic. The unit rows hold only the cells that kept a hierarchical name, of
  the classes clock gates, flops, macros and combinational.
* Hold buffers are the 1,154 cells named hold<N> by the hold repair
  (0.100 mW) and 567 HB delay cells under other names (0.110 mW), in the
  unit rows port buffers, slew and load repair and timing repair.
* The 76 tie cells (0.000 mW) count as combinational.

.. list-table:: tsc_slice: macros and hardened blocks, mW
   :header-rows: 1
   :widths: 40 20 10 30 10

   * - instance
     - cell
     - table
     - sign-off counts
     - counted
   * - u_context.u_context.u_macro
     - fakeregfile_64x64
     - 4.988
     - view + 0.400
     - 5.388
   * - u_line_banks.g_bank[0].u_bank.u_macro
     - fakeram7_128x64
     - 2.579
     - view + 1.500
     - 4.079
   * - u_line_banks.g_bank[1].u_bank.u_macro
     - fakeram7_128x64
     - 2.580
     - view + 1.500
     - 4.080
   * - u_line_banks.g_bank[2].u_bank.u_macro
     - fakeram7_128x64
     - 2.587
     - view + 1.500
     - 4.087
   * - u_line_banks.g_bank[3].u_bank.u_macro
     - fakeram7_128x64
     - 2.594
     - view + 1.500
     - 4.094
   * - **macros**
     -
     - 15.329
     -
     - **21.729**

.. list-table:: tsc_slice: the table against report.json, mW
   :header-rows: 1
   :widths: 40 15 15 15

   * -
     - from the table
     - report.json
     - difference
   * - clock (clock buffers and gates)
     - 1.257
     - 1.257
     - 0.000
   * - sequential (every flop)
     - 2.856
     - 2.856
     - 0.000
   * - combinational (the rest)
     - 3.641
     - 3.641
     - 0.000
   * - macro (as counted above)
     - 21.729
     - 21.729
     - 0.000
   * - instance table
     - 23.082
     -
     -
   * - added by sign-off to the views
     - 6.400
     -
     -
   * - **table and additions**
     - **29.482**
     - **29.482**
     - **0.000**

Top
---

.. list-table:: tsc_top_enable_guard (tsc_top): power by kind, mW
   :header-rows: 1
   :widths: 50 15 15

   * - figure
     - mW
     - share
   * - internal
     - 16.712
     - 6.3%
   * - switching
     - 10.338
     - 3.9%
   * - leakage
     - 0.286
     - 0.1%
   * - internal + switching + leakage
     - 27.336
     - 10.4%
   * - clock
     - 4.938
     - 1.9%
   * - sequential
     - 9.363
     - 3.6%
   * - combinational
     - 13.035
     - 5.0%
   * - macro
     - 235.853
     - 89.6%
   * - clock + sequential + combinational + macro
     - 263.188
     - 100.0%
   * - **total (power_mw)**
     - **263.188**
     - 100.0%
   * - cell area, um2
     - 11,762.8
     -

Internal, switching and leakage leave out the 235.853 mW that sign-off
counts for macros and hardened blocks beyond their views. The four groups
include it.

.. list-table:: tsc_top_enable_guard (tsc_top): instance table by unit, mW
   :header-rows: 1
   :widths: 30 10 10 10 10 10 10 10

   * - unit
     - cells
     - internal
     - switching
     - leakage
     - total
     - of table
     - of power_mw
   * - timing repair
     - 40,418
     - 3.931
     - 5.235
     - 0.179
     - 9.345
     - 34.2%
     - 3.6%
   * - clock tree
     - 847
     - 1.954
     - 2.978
     - 0.004
     - 4.935
     - 18.1%
     - 1.9%
   * - u_op_xbar
     - 3,147
     - 3.677
     - 0.066
     - 0.008
     - 3.751
     - 13.7%
     - 1.4%
   * - u_l1_arb
     - 2,329
     - 2.601
     - 0.001
     - 0.006
     - 2.608
     - 9.5%
     - 1.0%
   * - (top level)
     - 23,983
     - 0.816
     - 0.884
     - 0.041
     - 1.741
     - 6.4%
     - 0.7%
   * - u_rsp_xbar
     - 1,272
     - 1.480
     - 0.025
     - 0.003
     - 1.508
     - 5.5%
     - 0.6%
   * - slew and load repair
     - 4,211
     - 0.578
     - 0.827
     - 0.029
     - 1.434
     - 5.2%
     - 0.5%
   * - u_bus_pipe
     - 576
     - 0.865
     - 0.094
     - 0.002
     - 0.960
     - 3.5%
     - 0.4%
   * - port buffers
     - 1,398
     - 0.272
     - 0.219
     - 0.005
     - 0.496
     - 1.8%
     - 0.2%
   * - u_refill_rob
     - 2,362
     - 0.337
     - 0.000
     - 0.007
     - 0.344
     - 1.3%
     - 0.1%
   * - u_cfg_decode
     - 103
     - 0.116
     - 0.000
     - 0.000
     - 0.116
     - 0.4%
     - 0.0%
   * - spares
     - 448
     - 0.062
     - 0.000
     - 0.000
     - 0.063
     - 0.2%
     - 0.0%
   * - hold repair
     - 4,853
     - 0.019
     - 0.010
     - 0.003
     - 0.032
     - 0.1%
     - 0.0%
   * - u_core_reset
     - 2
     - 0.002
     - 0.000
     - 0.000
     - 0.002
     - 0.0%
     - 0.0%
   * - u_bus_reset
     - 2
     - 0.002
     - 0.000
     - 0.000
     - 0.002
     - 0.0%
     - 0.0%
   * - g_slice[*]
     - 16
     - 0.000
     - 0.000
     - 0.000
     - 0.000
     - 0.0%
     - 0.0%
   * - taps and fill
     - 207,674
     - 0.000
     - 0.000
     - 0.000
     - 0.000
     - 0.0%
     - 0.0%
   * - **instance table**
     - 293,641
     - 16.712
     - 10.338
     - 0.286
     - 27.336
     - 100.0%
     - 10.4%

.. list-table:: tsc_top_enable_guard (tsc_top): instance table by cell class, mW
   :header-rows: 1
   :widths: 30 10 10 10 10 10 10 10

   * - class
     - cells
     - internal
     - switching
     - leakage
     - total
     - of table
     - of power_mw
   * - clock buffers
     - 847
     - 1.954
     - 2.978
     - 0.004
     - 4.935
     - 18.1%
     - 1.9%
   * - clock gates
     - 8
     - 0.003
     - 0.000
     - 0.000
     - 0.003
     - 0.0%
     - 0.0%
   * - flops
     - 9,796
     - 9.089
     - 0.185
     - 0.026
     - 9.301
     - 34.0%
     - 3.5%
   * - macros
     - 8
     - 0.000
     - 0.000
     - 0.000
     - 0.000
     - 0.0%
     - 0.0%
   * - hold buffers
     - 10,718
     - 0.151
     - 0.163
     - 0.010
     - 0.323
     - 1.2%
     - 0.1%
   * - spares
     - 448
     - 0.062
     - 0.000
     - 0.000
     - 0.063
     - 0.2%
     - 0.0%
   * - taps and fill
     - 207,674
     - 0.000
     - 0.000
     - 0.000
     - 0.000
     - 0.0%
     - 0.0%
   * - combinational
     - 64,142
     - 5.454
     - 7.012
     - 0.246
     - 12.712
     - 46.5%
     - 4.8%
   * - **instance table**
     - 293,641
     - 16.712
     - 10.338
     - 0.286
     - 27.336
     - 100.0%
     - 10.4%

* (top level) holds 23,983 cells (1.741 mW), of which 23,972 (1.729 mW)
  carry synthesized names with no unit, because synthesis flattened the
  logic. The unit rows hold only the cells that kept a hierarchical name, of
  the classes clock gates, flops, macros and combinational.
* Hold buffers are the 4,853 cells named hold<N> by the hold repair
  (0.032 mW) and 5,865 HB delay cells under other names (0.291 mW), in the
  unit rows port buffers, slew and load repair and timing repair.
* The 64 tie cells (0.000 mW) count as combinational, except the 56 of the
  spare groups.

.. list-table:: tsc_top_enable_guard (tsc_top): macros and hardened blocks, mW
   :header-rows: 1
   :widths: 40 20 10 30 10

   * - instance
     - cell
     - table
     - sign-off counts
     - counted
   * - g_slice[0].u_slice
     - tsc_slice
     - 0.000
     - own run, in place of the view
     - 29.482
   * - g_slice[1].u_slice
     - tsc_slice
     - 0.000
     - own run, in place of the view
     - 29.482
   * - g_slice[2].u_slice
     - tsc_slice
     - 0.000
     - own run, in place of the view
     - 29.482
   * - g_slice[3].u_slice
     - tsc_slice
     - 0.000
     - own run, in place of the view
     - 29.482
   * - g_slice[4].u_slice
     - tsc_slice
     - 0.000
     - own run, in place of the view
     - 29.482
   * - g_slice[5].u_slice
     - tsc_slice
     - 0.000
     - own run, in place of the view
     - 29.482
   * - g_slice[6].u_slice
     - tsc_slice
     - 0.000
     - own run, in place of the view
     - 29.482
   * - g_slice[7].u_slice
     - tsc_slice
     - 0.000
     - own run, in place of the view
     - 29.482
   * - **macros**
     -
     - 0.000
     -
     - **235.853**

.. list-table:: tsc_top_enable_guard (tsc_top): the table against report.json, mW
   :header-rows: 1
   :widths: 40 15 15 15

   * -
     - from the table
     - report.json
     - difference
   * - clock (clock buffers and gates)
     - 4.938
     - 4.938
     - 0.000
   * - sequential (every flop)
     - 9.363
     - 9.363
     - 0.000
   * - combinational (the rest)
     - 13.035
     - 13.035
     - 0.000
   * - macro (as counted above)
     - 235.853
     - 235.853
     - 0.000
   * - instance table
     - 27.336
     -
     -
   * - added by sign-off to the views
     - 235.853
     -
     -
   * - **table and additions**
     - **263.188**
     - **263.188**
     - **0.000**

Findings
--------

Slice power
~~~~~~~~~~~

The macros are 21.729 mW, 73.7% of the slice's 29.482 mW. Of this, 6.400 mW
is what sign-off adds from the limits, and 15.329 mW comes from the views,
nearly all of it as the clock pins' internal energy. The
``fakeram7_128x64`` view gives its ``clk`` pin an energy of 1.345 pJ for a
rising edge and 1.345 pJ for a falling edge, at any slew, and the
``fakeregfile_64x64`` view gives the same to each of ``rclk`` and ``wclk``.
At 900 MHz one clock pin therefore draws 1.345 pJ × 2 × 0.9 GHz =
2.421 mW. The four banks draw 9.685 mW and the context macro 4.842 mW, so
the six clock pins draw 14.527 mW, 49.3% of the slice. Leakage adds
128.9 uW for each macro (0.645 mW). The 0.013 pJ that each view gives a
transition on an address, data or enable pin, and the switching of the
read data outputs, add 0.157 mW.

The views charge the clock pins' energy on every edge, whether or not the
macro is enabled, and in release 1.4 every macro clock toggles in every
cycle. The workload's enables are these (transitions per cycle and the
share of time high, from the activity of the slice's run):

.. list-table::
   :header-rows: 1
   :widths: 40 15 15 30

   * - pin
     - transitions per cycle
     - high
     - clock pin power with the enable low, mW
   * - bank 0 ``ce_in``
     - 0.391
     - 0.543
     - 1.106
   * - bank 1 ``ce_in``
     - 0.400
     - 0.500
     - 1.210
   * - bank 2 ``ce_in``
     - 0.398
     - 0.507
     - 1.194
   * - bank 3 ``ce_in``
     - 0.375
     - 0.570
     - 1.041
   * - context ``wen_in``
     - 0.281
     - 0.793
     - 0.501
   * - context ``ren_in``
     - 0
     - 1.000
     - no idle cycle to show
   * - every ``clk``, ``rclk`` and ``wclk``
     - 2.000
     - 0.500
     -

The banks' write enables (``we_in``) are high 16 to 19% of the time. The
context's read enable is tied high in release 1.4's RTL, so the context is
read in every cycle and its activity shows no idle read cycle. In the
cycles in which a bank's ``ce_in`` or the context's ``wen_in`` is low the
clock pins draw 5.053 mW (4.551 mW in the banks, 0.501 mW at the context's
write port). That is the largest share of the slice that can move, and it
moves only if the macros' clocks stop, since the views do not depend on
the enables. The figure is an estimate, because it rests on the abstract
views' flat clock-pin energy and takes the share of time high for the
share of cycles enabled.

The logic, the slice less its macros, is 29.482 − 21.729 = 7.753 mW (26.3%).
As the design review's row R15-7 sets it, the slice logic target is 26.5 mW
less the macro share, 26.5 − 21.729 = 4.771 mW. With the macros as in
release 1.4 the logic must therefore fall by 2.982 mW (38.5%). The target
follows the macro share, so each trial's breakdown gives it again.

The logic's own largest share is combinational, 3.431 mW (11.6%). By unit,
1.956 mW of it is the logic of every unit that synthesis flattened, under
(top level), 0.917 mW the slew and load repair and 0.523 mW the timing
repair. The 3,075 flops draw 2.856 mW (9.7%), 2.723 mW of it internal, which
is mostly their clocking. The groups that release 1.4 already gates show
what a gate does: the input queue's 645 flops draw 0.40 uW each and the
spill controller's 626 flops 0.33 uW each, against 1.1 to 1.6 uW each for
the registers on free clocks in the working register (538 flops, 0.854 mW),
the line banks' write buffers (431 flops, 0.496 mW) and the context unit
(192 flops, 0.303 mW). The clock tree draws 1.247 mW (4.2%): its 100 leaf
buffers 0.883 mW, the 17 buffers above them 0.179 mW, the six macro clock
buffers 0.108 mW and the 81 buffers below the gates 0.077 mW. Hold buffers
draw 0.210 mW. The logic leaks 0.052 mW at the typical corner, 0.2% of the
slice, so threshold swaps count for their effect on internal power only.

Top power
~~~~~~~~~

The eight slices are 235.853 mW, 89.6% of the top's 263.188 mW, each at its
own run's 29.482 mW. The top's own logic is 263.188 − 235.853 = 27.336 mW.
If every slice meets its 26.5 mW, the top's own logic may be at most
236.8 − 8 × 26.5 = 24.8 mW, which is 2.536 mW (9.3%) below today's.

Of the top's own logic the flops draw 9.301 mW (34.0%), almost all of it
internal: the request crossbar's 3,147 flops 3.751 mW, the L1 arbiter's
2,329 flops 2.608 mW, the response crossbar's 1,272 flops 1.508 mW and the
bus pipeline's 576 flops 0.960 mW. The L1 arbiter's registers switch
0.001 mW in all, so they hold their value in nearly every cycle while their
clock runs. The reorder queue, whose eight entries are gated, holds 2,354
flops at 0.341 mW, 0.145 uW each, against 1.1 to 1.7 uW for an ungated
flop elsewhere in the top.

The largest unit row is the timing repair, 9.345 mW in 40,418 cells
(40,288 ``rebuffer<N>`` and 130 ``remap<N>``), which are 47% of the top's
85,959 placed cells. A trace of the final netlist from each buffer back to
the cell or port that drives its chain gives this split for the timing and
slew repair together (44,496 cells, 10.760 mW):

.. list-table::
   :header-rows: 1
   :widths: 60 20 20

   * - buffer chains driven by
     - cells
     - mW
   * - ``bus_in`` and the bus pipeline's stages
     - 4,449
     - 4.725
   * - flattened logic
     - 19,523
     - 3.249
   * - the request crossbar's registers
     - 4,285
     - 0.915
   * - the op ports' data
     - 1,324
     - 0.813
   * - the slices' response outputs
     - 1,618
     - 0.704
   * - the response crossbar's registers
     - 1,173
     - 0.238
   * - the L1 arbiter's registers
     - 3,535
     - 0.020
   * - the rest
     - 8,589
     - 0.096

Half of these buffers draw under 0.01 uW each. The pass-through bus carries
new data in every ``bus_clk`` cycle of the workload (0.50 transitions per bit
and cycle) across the die, so its repeaters and its two stages draw 5.685 mW,
21% of the top's own logic. Its route and its stages are fixed by the
requirements, so only the repeaters' size can change.

The clock tree draws 4.935 mW (18.1%): its 377 leaf buffers 3.681 mW, the
108 buffers above them 0.909 mW, the 37 trunk repeaters 0.304 mW, the
seven gate delay cells 0.038 mW and the 318 buffers below the gates
0.002 mW. The spare flops, which are sinks of the clock trees, draw
0.062 mW. The top's logic leaks 0.286 mW, 1.0% of its own power.

Notes on the data
~~~~~~~~~~~~~~~~~

* The top's figure counts each slice at the power of the slice's own run,
  whose bench gives one slice 0.838 ops per cycle. The top's bench gives
  3.772 ops per cycle over eight slices, about 0.47 for each, so the slices
  are counted at a busier workload than they see in the top's run. The
  macros' clock pins, the largest part, do not depend on it.
* Synthesis flattened the logic of both levels, so the unit rows hold only
  registers, macros, clock gates and ties, and 12,949 cells of the slice
  (1.933 mW) and 23,972 of the top (1.729 mW) carry no unit.
* The repairs use ``HB1xp67`` and other delay cells as ordinary buffers, so
  the hold buffer class holds more than the hold repair's own 1,154 cells
  (slice) and 4,853 cells (top), which draw 0.100 mW and 0.032 mW.
* The copies of the macros' Liberty that sign-off's power check reads
  differ from the PDK's in the timing type of the read data's arcs
  (combinational in place of rising_edge), in two lines of the bank's view
  and one of the context macro's. Their power tables are the same.
* The trace of the repair buffers, the macro arithmetic and the enable
  table were worked out from the final netlists, the views and the
  activity file, not by the script.

Checks
~~~~~~

``make power-breakdown`` ran on both folders of release 1.4's closing run,
and at both levels the instance table and sign-off's additions give
``power_mw`` within 0.0005 mW. ``make power-breakdown-test`` ran on the
slice's folder. It failed each bad folder with its message and passed the
good run:

.. code-block:: text

   power: the row case must fail
   FAIL instances: 1 unparsed row in .../bad/row/power/instances.tsv, the first at line 4: 5 fields, 6 expected
   power: the figure case must fail
   FAIL report: figure macro_power_mw missing from .../bad/figure/report.json
   power: the table case must fail
   FAIL files: .../bad/table/power/instances.tsv is missing
   power: the good run must pass
   power: ok, the table and sign-off's additions give power_mw within 0.0005 mW
   power: ok, the breakdown failed on the three bad runs and passed the good one

No layout or sign-off run was made for this record.

After the recovery
------------------

Release 1.5's closing run (record "Release 1.5", commit 158a07d) gives,
with the same tables written by ``make power-breakdown`` in that run:

.. list-table:: before and after, mW
   :header-rows: 1

   * - figure
     - release 1.4
     - release 1.5
     - change
   * - slice: total
     - 29.482
     - 24.394
     - -17.3%
   * - slice: macros (views and the limits' 6.400)
     - 21.729
     - 16.665
     - -5.064
   * - slice: clock, sequential, combinational
     - 1.257, 2.856, 3.641
     - 1.180, 2.853, 3.696
     - -0.077, -0.003, +0.055
   * - top: total
     - 263.188
     - 222.261
     - -15.6%
   * - top: the eight slices
     - 235.853
     - 195.149
     - -40.704
   * - top: own logic
     - 27.336
     - 27.112
     - -0.224
   * - cell area, slice and top (um2)
     - 3,196.3 and 11,762.8
     - 3,183.6 and 11,552.7
     - -12.7 and -210.1

The macros' clock gates took 5.06 mW off each slice, and the rest of the
slice moved by less than 0.1 mW. At the top the copied clock gates raised
the clock's power from 4.94 to 5.28 mW, and the top's other logic drew
0.56 mW less, with 210 um2 fewer cells.

.. list-table:: tsc_slice: power by kind, mW
   :header-rows: 1
   :widths: 50 15 15

   * - figure
     - mW
     - share
   * - internal
     - 14.313
     - 58.7%
   * - switching
     - 2.986
     - 12.2%
   * - leakage
     - 0.695
     - 2.8%
   * - internal + switching + leakage
     - 17.994
     - 73.8%
   * - clock
     - 1.180
     - 4.8%
   * - sequential
     - 2.853
     - 11.7%
   * - combinational
     - 3.696
     - 15.2%
   * - macro
     - 16.665
     - 68.3%
   * - clock + sequential + combinational + macro
     - 24.394
     - 100.0%
   * - **total (power_mw)**
     - **24.394**
     - 100.0%
   * - cell area, um2
     - 3,183.6
     -

.. list-table:: tsc_slice: instance table by cell class, mW
   :header-rows: 1
   :widths: 30 10 10 10 10 10 10 10

   * - class
     - cells
     - internal
     - switching
     - leakage
     - total
     - of table
     - of power_mw
   * - clock buffers
     - 157
     - 0.442
     - 0.711
     - 0.001
     - 1.154
     - 6.4%
     - 4.7%
   * - clock gates
     - 21
     - 0.016
     - 0.010
     - 0.000
     - 0.026
     - 0.1%
     - 0.1%
   * - flops
     - 3,075
     - 2.725
     - 0.120
     - 0.008
     - 2.853
     - 15.9%
     - 11.7%
   * - macros
     - 5
     - 9.498
     - 0.122
     - 0.644
     - 10.265
     - 57.0%
     - 42.1%
   * - hold buffers
     - 1,421
     - 0.083
     - 0.069
     - 0.001
     - 0.152
     - 0.8%
     - 0.6%
   * - spares
     - 0
     - 0.000
     - 0.000
     - 0.000
     - 0.000
     - 0.0%
     - 0.0%
   * - taps and fill
     - 25,268
     - 0.000
     - 0.000
     - 0.000
     - 0.000
     - 0.0%
     - 0.0%
   * - combinational
     - 18,043
     - 1.549
     - 1.954
     - 0.040
     - 3.544
     - 19.7%
     - 14.5%
   * - **instance table**
     - 47,990
     - 14.313
     - 2.986
     - 0.695
     - 17.994
     - 100.0%
     - 73.8%

.. list-table:: tsc_top: power by kind, mW
   :header-rows: 1
   :widths: 50 15 15

   * - figure
     - mW
     - share
   * - internal
     - 16.661
     - 7.5%
   * - switching
     - 10.239
     - 4.6%
   * - leakage
     - 0.213
     - 0.1%
   * - internal + switching + leakage
     - 27.112
     - 12.2%
   * - clock
     - 5.275
     - 2.4%
   * - sequential
     - 9.313
     - 4.2%
   * - combinational
     - 12.525
     - 5.6%
   * - macro
     - 195.149
     - 87.8%
   * - clock + sequential + combinational + macro
     - 222.261
     - 100.0%
   * - **total (power_mw)**
     - **222.261**
     - 100.0%
   * - cell area, um2
     - 11,552.7
     -

.. list-table:: tsc_top: instance table by cell class, mW
   :header-rows: 1
   :widths: 30 10 10 10 10 10 10 10

   * - class
     - cells
     - internal
     - switching
     - leakage
     - total
     - of table
     - of power_mw
   * - clock buffers
     - 796
     - 2.219
     - 3.040
     - 0.004
     - 5.263
     - 19.4%
     - 2.4%
   * - clock gates
     - 36
     - 0.012
     - 0.000
     - 0.000
     - 0.012
     - 0.0%
     - 0.0%
   * - flops
     - 9,796
     - 9.101
     - 0.123
     - 0.026
     - 9.250
     - 34.1%
     - 4.2%
   * - macros
     - 8
     - 0.000
     - 0.000
     - 0.000
     - 0.000
     - 0.0%
     - 0.0%
   * - hold buffers
     - 6,886
     - 0.087
     - 0.085
     - 0.004
     - 0.176
     - 0.6%
     - 0.1%
   * - spares
     - 448
     - 0.062
     - 0.000
     - 0.000
     - 0.063
     - 0.2%
     - 0.0%
   * - taps and fill
     - 200,803
     - 0.000
     - 0.000
     - 0.000
     - 0.000
     - 0.0%
     - 0.0%
   * - combinational
     - 64,540
     - 5.180
     - 6.991
     - 0.179
     - 12.349
     - 45.5%
     - 5.6%
   * - **instance table**
     - 283,313
     - 16.661
     - 10.239
     - 0.213
     - 27.112
     - 100.0%
     - 12.2%
