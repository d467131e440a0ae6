First placement of the slice
============================

The first RTL of the slice synthesized to 15,944 cells, 2,984 of them flops,
and 3,871.3 um2 with the macros (2,192.6 um2 of standard cells against the
plan's 2,300). Placed in the planned outline of 109.08 x 72.36 um, with no
timing repair after placement, it missed the clock by 196 ps:

.. code-block:: text

   failing endpoints: 292
     -196.2     9 spill_ready -> u_spill.spill_ray_id[*]
     -169.9     8 spill_ready -> u_spill.spill_group[*]
     -145.2     1 req_valid -> u_input_queue.ready_q
      -90.6    40 rsp_ready -> u_response.rsp_data[*]
      -81.6     4 u_working.w_local_ray[*] -> u_working.e_size_a[*]
      -80.0     3 u_read_stage.r_local_ray[*] -> u_working.e_below_offset[*]
      -38.8     5 u_line_banks.arrive_bank[*] -> u_working.w_bit_offset[*]
      -31.8     1 u_reset_sync.stage2_n -> spill_valid

The port budget leaves the slice 231 ps behind each pin, which suits a
register at the pin and nothing more. Three inputs ran through logic first:
``spill_ready`` through the count of unacknowledged spill writes (an add, a
subtract and a compare) into the enables of the request registers,
``req_valid`` through the input queue's pointer arithmetic into ``ready_q``,
and ``rsp_ready`` through the response queue's bookkeeping into the enables
of about 120 response bits. Inside the slice, the worst paths were the
same-ray compare of stage E feeding the bypass selects and then the width
decode. The RTL was changed so that each of these inputs selects between
outcomes computed from registers.

The outline was too small as well. Scan flops (218 um2), taps (39 um2), port
buffers and the repairs for the 70 ps slew limit at the slow corner made the
placed cell area 1.4 times the synthesized, 65% of the core. Run 2 moved to a
1.5:1 outline of 120.312 x 80.19 um, added setup repair after placement,
and barred the thin cells in the floorplan's own early repair, which had
used them. On the same RTL that gave -60.2 ps.

S1 and S2 repeat runs 1 and 2 on the fourth RTL, which has the port fixes:
the worst slack went from -25.9 to +29.8 ps, so the RTL changes gained some
90 ps on the port paths and the outline and repair another 55 ps. Both
still overflowed the global route estimate, which the record *Context macro
and threshold flavours* takes up.

Not checked here: hold with a clock tree, the fast corner, routing and DRC.
