Flat timing of the slice against sign-off
=========================================

On the closing run's slice (commit 87f0c47, see "Closing run of make
signoff") the project's flat-timing check read +9.3 ps of setup at SS in
functional mode, where sign-off's slack check read +15.0 ps on the same
layout. Both name the
same worst path, from ``spill_ready`` into the spill controller:

.. code-block:: text

   check: ok   func slow setup slack 9.3 ps, spill_ready to u_spill.write_sent$_SDFF_PP0_/D

   setup_slack_func_SS_ns = 0.01501   (sign-off, report.json)

Both read the same SDC files (``constraints/tsc_slice_func.sdc`` and
``constraints/tsc_slice_shift.sdc``, the files that ``signoff/tsc_slice.toml``
names for its two modes), the same port budgets (880 ps in func and 2.5 ns in
shift, which the configuration's port entries bound) and the same SPEF.

Cause
-----

The constraint that differed is the register from which every port budget
counts. The SDC takes it from ``at_mean_arrival clk``, which picks the
register nearest the mean clock arrival on the timing that stands when the
SDC is read. The check read the SDC right after linking the netlist and
before the SPEF, so the register was chosen on a clock tree without wire
parasitics. Sign-off reads the layout and its parasitics first. The two
paths, from sign-off's ``timing/func/SS/setup.rpt`` and from the check's
session, differ only in the reference register (sign-off's times are in
ns, the check's in ps):

.. code-block:: text

   sign-off  0.0014    0.1728 ^ u_spill.beat[115]$_DFF_P_/CLK (SDFHx1_ASAP7_75t_L)
             0.8800    1.0528 ^ input external delay
                       0.0150   slack (MET)

   check     0.4709  178.3996 ^ u_read_stage.hold_below[33]$_DFF_P_/CLK (SDFHx1_ASAP7_75t_L)
           880.0000 1058.3996 ^ input external delay
                       9.3429   slack (MET)

With the routed parasitics, ``u_read_stage.hold_below[33]`` arrives at
160.4 ps (mean of early and late), against a mean of 155.8 ps over the
slice's 3,075 flops, and its late arrival is 5.6 ps behind that of the
register that sign-off uses. Each input therefore started 5.6 ps late at
SS, and each output was given a few picoseconds more. At TT and FF the
registers picked without wires (``u_input_queue.g_entry[7].stored[25]`` and
``u_input_queue.g_entry[6].stored[0]``) lay 2.6 and 2.8 ps below the mean,
so the error there had the other sign.

Fix
---

``scripts/check_flat_timing.tcl`` now reads the SPEF of the level, and of
every block copy at the top, before the SDC. It also writes the constraints
as read next to its report (``flat_MODE_CORNER.sdc``) and names in its log
the register that each clock's budgets count from:

.. code-block:: text

   check:      port budgets of clk count from u_spill.beat[34]$_DFF_P_/CLK, arrival 155.8 ps (mean of early and late)
   check: ok   func slow setup slack 14.9 ps, spill_ready to u_spill.write_sent$_SDFF_PP0_/D

At func SS, the constraints as read now match sign-off's ``effective.sdc`` in
every command and value (733 input delays, 658 output delays, loads,
drivers, derates, uncertainty, slew limits, and the reset's maximum delay and
false path). Only the unit and the reference register differ. Registers
``u_spill.beat[34]`` and ``u_spill.beat[115]`` lie under the same clock
gate, and their late arrivals differ by 0.01 ps. No change to
``scripts/checks.mk`` is needed.

Results
-------

The check ran directly with the settings that ``scripts/checks.mk`` passes,
on the closing run's final netlist and SPEF. Sign-off's figures are those of
the closing run. ``signoff run signoff/tsc_slice.toml --only slack`` on the
same layout gave them again (``setup_slack_ns=0.01501 hold_slack_ns=0.00479``).

.. list-table::
   :header-rows: 1

   * - Slack (ps)
     - Check before
     - Check after
     - Sign-off
   * - func SS setup
     - +9.3
     - +14.9
     - +15.0
   * - func SS hold
     - +18.4
     - +15.9
     - +16.0
   * - func TT setup
     - +71.3
     - +69.1
     - +69.1
   * - func TT hold
     - +6.2
     - +8.8
     - +8.9
   * - func FF setup
     - +97.7
     - +96.3
     - +96.9
   * - func FF hold
     - +3.4
     - +4.8
     - +4.8
   * - shift SS setup
     - +286.1
     - +291.7
     - +291.7
   * - shift FF setup
     - +384.2
     - +381.3
     - +381.8

Insertion delay and skew did not change (180.3 and 12.4 ps at SS). The
remaining 0.6 ps at FF comes from the choice of the register nearest the
mean. Sign-off's timer puts the mean at 92.04 ps and the check's at
92.02 ps, so they take different registers
(``u_working.w_local_ray[2]`` and ``u_read_stage.delta_a_base[3]``). Their
mean arrivals differ by 0.002 ps, but their late arrivals differ by 0.6 ps.

Sign-off's +15.0 ps is the right figure. The specification counts port
budgets from the mean clock arrival at the registers of the routed layout,
and that mean needs the extracted parasitics. The register that the check
used stood 4.6 ps above it. The flat-timing figures in "Closing run of make
signoff" (+9.3 ps SS and +3.4 ps FF for the slice, +30.2 ps SS for the top)
were read before this change.

Top and must-fail test
----------------------

The top's use of the script ran on the closing run's top with its eight
slice copies, and passed at every mode and corner. Its budgets now count
from ``g_slice[2].u_slice/u_input_queue.write_pointer[1]`` (``clk``,
377.2 ps at SS) and ``u_bus_pipe.west_stage[259]`` (``bus_clk``, 221.0 ps
at SS), which is the register that sign-off's top run also names for
``bus_clk`` at SS.

.. list-table::
   :header-rows: 1

   * - Top, func setup (ps)
     - Before
     - After
   * - SS
     - +30.2
     - +33.6
   * - TT
     - +171.8
     - +180.3
   * - FF
     - +248.5
     - +255.2

Hold (+18.4 ps SS, +4.8 ps FF), the shift-mode setup, insertion delay and
skew are unchanged. The worst SS setup path is now the output path from
``u_rsp_xbar.g_lane[2].u_lane.read_pointer[1]`` to ``rsp2_data[18]``. These
flat figures are not compared with the top's sign-off, which reads the slices
through their timing views (see "Slice timing abstract against flat
timing").

The must-fail test, on the SPEF whose leaf clock net ``clknet_leaf_10_clk``
is loaded fifty times over, still fails as it must:

.. code-block:: text

   check: FAIL clk func slow: 3075 flops, insertion at most 694.4 ps (limit 595), skew 526.5 ps (limit 100)
   check: FAIL func slow setup slack -117.2 ps, u_working.e_top_line[60]$_DFFE_PP_/QN to u_working.w_top_line[32]$_DFFE_PP_/D
   check: FAIL func slow hold slack -579.8 ps, u_line_banks.held_line[47]$_DFFE_PP_/QN to u_line_banks.held_line[42]$_DFFE_PP_/SI

Paths through the SRAM macros rest on their typical-only views and are
estimates. None of the worst paths above touches a macro.
