Slice-enable guard as a metal-only fix
======================================

Release 1.4 refuses a slice-enable write with value bits 7:0 at 0, as a fix
in metal and vias on release 1.3's top (specification, section
"Slice-enable guard"). Every run below started from release 1.3's top as
make rebuilds it. A rebuild from a clean checkout gave the final DEF's
sha256 ``21bf9e8fa06affe7...``, the prefix of the run record "Release 1.3",
and equalled that release's closing build byte for byte in its DEF and
database (its GDS differs only in the date stamps). Its full digests are
in ``signoff/tsc_top_release_1.3.sha256``.

Finding the patch
-----------------

The patched decoder was synthesized as the top is (33,988 cells against
33,922). Its logic was compared with the base netlist's cone of the enable
registers and of ``write_done``. In the base netlist the decoder's write
rule for every target is one net, ``_19374_``, the output of a
``NAND2x2`` with six loads. It reaches the enable registers through A2 of
their load gate ``_43522_`` (an ``AO21x1`` whose A1 is the AND of target 2
and the last drain cycle, and whose output drives the eight enable muxes
through an inverter and a ``BUFx3``), and ``write_done`` through both B
inputs of ``_59767_`` (an ``AO32x2``). Its other loads serve the width
table and spill base. The new term therefore enters on those three pins,
upstream of the muxes' fan-out.

The value registers give only QN. Their own nets (``SDFHx1``, 3.9 fF at
the 59.5 ps aim) have no room for a 17 um leg, so bits 2 to 7 are taken from
the registers' buffers, and bits 0 and 1 from their ``SDFHx2`` QN. The
nearest groups are ``spare_c05``, 16.5 um below the decoder, and
``spare_c17``, 27 um above it; the next ones are 58 um away.

Leg limits from the slow Liberty tables at an input edge of 30 ps
(``make enable-guard-leg-limits``):

.. code-block:: text

   legs: aim 59.5 ps at an input edge of 30.0 ps, wire 0.2 fF/um, one input of 0.96 fF (NAND2x1_ASAP7_75t_L/A)
   legs: NAND2x1_ASAP7_75t_L/Y                  4.11     15.8
   legs: AOI21x1_ASAP7_75t_L/Y                  4.30     16.7
   legs: BUFx2_ASAP7_75t_L/Y                    9.54     42.9
   legs: AND3x1_ASAP7_75t_L/Y                   4.58     18.1
   legs: BUFx3_ASAP7_75t_L/Y                   14.16     66.0
   legs: SDFHx1_ASAP7_75t_L/QN                  3.94     14.9
   legs: SDFHx2_ASAP7_75t_L/QN                  7.01     30.3

Trials
------

G1 to G5 were judged on the router's own extraction of the spliced DEF,
G6 on the final parasitics that sign-off's extraction gives. Slews are the
slowest edge at SS on any pin of a net of the patch.

.. list-table::
   :header-rows: 1

   * - Run
     - Patch and route
     - Result
   * - G1
     - c05: bits 0 to 3, the final gates from the AND of target and step
       (``_19387_``); c17: bits 4 to 7. The done bit's new term on B2 of
       ``_59767_`` only. One route of every net of the patch.
     - 3 router violations (end-of-line spacing on M2) between ``_19374_``
       on B1 and the new net on B2, 54 nm apart; the router moved 5 of the
       15 pieces of the tapped net ``_04929_``.
   * - G2
     - G1, routed in two passes: the tapped nets' branches first, then the
       other nets with the tapped nets held.
     - Every tapped net kept its wiring; 4 violations left at B1 and B2.
       With the cut nets' wiring kept, 50 violations in the first pass;
       with the term on B1 instead, 4.
   * - G3
     - The term on both B inputs, as an AOI21 of the inverted rule.
     - No violation. The AND3x1 ``_19387_`` drove 23.8 um to two pins of
       c05: 101.2 ps, over the limit. The buffers of bits 4 to 7 drove 27 um
       legs to c17: 62.6 to 69.5 ps.
   * - G4
     - Every value bit to c05 (17 um legs), target 2 from the target
       registers' buffers and the final AOI21 in c17, the rule's three pins
       on its ``BUFx2``; ``_19387_`` untouched.
     - The splice failed: the buffer of target bit 1 (``net60740``) has
       wire on M6 and M7, and with M5 as the top layer the router routed
       it anew (7 of its 41 pieces kept).
   * - G5
     - G4 with target bit 1 from the ``BUFx3`` net ``net60736``.
     - No violation, every tapped net whole; four nets over the aim:
       66.7 ps on the 47.6 um leg from c05 to c17, 66.1, 61.7 and 60.1 ps
       on buffers of value bits.
   * - G6
     - G5 with the value pairs placed by distance inside c05: bits 0 and 1
       (the lightest nets) on the AOI21 at the group's far end, bits 6 and
       7 on the nearer NAND2.
     - No violation; worst 64.8 ps (below). This is release 1.4.

The legs of G6 on the final parasitics (``make enable-guard-legs``),
cut to the nets over 50 ps:

.. code-block:: text

   legs: net                        kind   driver                                wire  pins   cap fF  slew ps
   legs: _19374_                    cut    _43508_/Y NAND2x2_ASAP7_75t_L         21.0     4     6.97     53.1
   legs: _04928_                    tapped u_cfg_decode.value[0]$_DFFE_PP_/QN SDFHx2_ASAP7_75t_L    23.3     3     6.18     56.3
   legs: _04929_                    tapped u_cfg_decode.value[1]$_DFFE_PP_/QN SDFHx2_ASAP7_75t_L    21.7     4     5.81     53.5
   legs: net54261                   tapped rebuffer54287/Y BUFx2_ASAP7_75t_L     25.1     6     9.13     60.5 above aim
   legs: net54262                   tapped rebuffer54288/Y BUFx2_ASAP7_75t_L     23.6     5     7.97     52.9
   legs: net54263                   tapped rebuffer54289/Y BUFx2_ASAP7_75t_L     23.1     5     7.59     50.4
   legs: net54264                   tapped rebuffer54290/Y BUFx2_ASAP7_75t_L     24.8     5     9.08     59.6 above aim
   legs: net54265                   tapped rebuffer54291/Y BUFx2_ASAP7_75t_L     23.4     6     8.32     54.8
   legs: net54266                   tapped rebuffer54292/Y BUFx2_ASAP7_75t_L     26.0     6     7.97     53.3
   legs: enable_guard_none_far      new    spare_c05_buf_0/Y BUFx2_ASAP7_75t_L    47.3     1     9.29     64.8 above aim
   legs: enable_guard_allowed_n_far new    spare_c05_buf_1/Y BUFx2_ASAP7_75t_L    46.8     1     7.97     56.6
   legs: net60736                   tapped rebuffer60762/Y BUFx3_ASAP7_75t_L     34.6    11    11.33     52.1
   legs: 0 nets over the 70 ps limit, aim 59.5 ps

Three nets stand over the flow's aim and under the 70 ps limit. The leg
from c05 to c17 (``enable_guard_none_far``) is 47.3 um against the
``BUFx2`` figure of 43 um, and runs beside the other leg between the groups
on M5; two groups 43 um apart cannot be joined by a shorter one, and no
spare drives harder. The x1 spares drive at most 4.0 um each.

What the route changed
----------------------

The scratch session held 89,199 nets as special wire (1,681,052 shapes),
routed the 10 tapped nets' branches and then the 17 other nets, each pass
with no violation left, in under a minute. The splice kept every piece of
every tapped net, and the final database wrote the spliced DEF again. Both
stage checks were seen to fail: the splice on G1 and G4, and the final
database's DEF on a spliced DEF with one wire of a net outside the patch
moved by 1 nm, by hand. The
fix adds 14 nets and changes 13, 27 in all: the 10 tapped nets, ``_19374_``
(cut from three pins and given one) and the tie nets of c05 and c17.

Checks on G6
------------

* The start against release 1.3: DEF, GDS and database digests 3 of 3.
* Clock wiring: each of the 857 clock nets equals the start's, 33,471 wire
  segments and 34,874 vias.
* Clock slew: worst clock-tree pin 37.83 ps at
  ``clkbuf_leaf_233_clock_net_top/A`` in both modes at SS, as in the
  start: 0.00 ps of the 2.00 ps margin used.
* Masks: M1, V1, M2, V2, M3, V3, M4, V4 and M5 changed (419 shapes added
  on M5); every other layer and every cell as in the start.
* Spares: 14 used, as the table lists them, in c05 and c17; 26 groups
  whole; 788 other inputs tied and 406 other outputs open.
* The fixed top's abstract equals release 1.3's byte for byte; the pin
  record passes.
* Equivalence: the final netlist proved equal to the patched RTL, with the
  patched synthesis as hints, scan held off.
* Flat timing, area, trunk layers, supply layers, scan shift through all
  90 chains, the four-state reset run, the row crossings: passed, with the
  figures of release 1.3 (setup +19.0 ps, hold +4.8 ps flat).
* Netlist reset runs of the patched bench: 7 passed, and the 10 must-fail
  runs failed as they must.

Not run on G6: the global-route margin check, which needs a full global
route and judges release 1.3's top instead. The fix's routing is judged by
sign-off's routing and DRC checks in the closing run (runs record "Release
1.4").
