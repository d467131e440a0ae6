# Enable guard: netlist patch on the release 1.3 top
#
# Each line moves one pin from a net to another; "-" is no net. A spare's
# inputs leave its group's tie-low net, and its output joins a new net.
# The value bits are taken as the complement that the registers' QN gives,
# from the register's own net where it has room, else from its buffer.
# The decoder's write rule (allowed) is ANDed with "not a slice-enable
# write with value bits 7:0 at 0" on the three pins where it reaches the
# enable registers' load and the done bit; its other loads keep it.
#
# instance          pin  from              to
#
# group c05, below the decoder: no value bit set
spare_c05_aoi_0     A1   spare_c05_low     _04928_
spare_c05_aoi_0     A2   spare_c05_low     _04929_
spare_c05_aoi_0     Y    -                 enable_guard_any01
spare_c05_nand_1    A    spare_c05_low     net54261
spare_c05_nand_1    B    spare_c05_low     net54262
spare_c05_nand_1    Y    -                 enable_guard_any23
spare_c05_oai_0     A1   spare_c05_low     net54263
spare_c05_oai_0     B    spare_c05_low     net54264
spare_c05_oai_0     Y    -                 enable_guard_any45
spare_c05_nand_0    A    spare_c05_low     net54265
spare_c05_nand_0    B    spare_c05_low     net54266
spare_c05_nand_0    Y    -                 enable_guard_any67
spare_c05_nor_0     A    spare_c05_low     enable_guard_any01
spare_c05_nor_0     B    spare_c05_low     enable_guard_any23
spare_c05_nor_0     Y    -                 enable_guard_none03
spare_c05_nor_1     A    spare_c05_low     enable_guard_any45
spare_c05_nor_1     B    spare_c05_low     enable_guard_any67
spare_c05_nor_1     Y    -                 enable_guard_none47
spare_c05_andor_0   A1   spare_c05_low     enable_guard_none03
spare_c05_andor_0   A2   spare_c05_low     enable_guard_none47
spare_c05_andor_0   Y    -                 enable_guard_none
spare_c05_buf_0     A    spare_c05_low     enable_guard_none
spare_c05_buf_0     Y    -                 enable_guard_none_far
#
# group c05: the decoder's write rule, inverted
spare_c05_inv_0     A    spare_c05_low     _19374_
spare_c05_inv_0     Y    -                 enable_guard_allowed_n
spare_c05_buf_1     A    spare_c05_low     enable_guard_allowed_n
spare_c05_buf_1     Y    -                 enable_guard_allowed_n_far
#
# group c17, above the decoder: target 2, and the rule with the refusal
spare_c17_inv_0     A    spare_c17_low     net60735
spare_c17_inv_0     Y    -                 enable_guard_target0
spare_c17_nor_0     A    spare_c17_low     net60736
spare_c17_nor_0     B    spare_c17_low     enable_guard_target0
spare_c17_nor_0     Y    -                 enable_guard_enables
spare_c17_aoi_0     A1   spare_c17_low     enable_guard_enables
spare_c17_aoi_0     A2   spare_c17_low     enable_guard_none_far
spare_c17_aoi_0     B    spare_c17_low     enable_guard_allowed_n_far
spare_c17_aoi_0     Y    -                 enable_guard_allow
spare_c17_buf_0     A    spare_c17_low     enable_guard_allow
spare_c17_buf_0     Y    -                 enable_guard_allow_far
#
# the enable registers' load and the done bit take the new rule
_43522_             A2   _19374_           enable_guard_allow_far
_59767_             B1   _19374_           enable_guard_allow_far
_59767_             B2   _19374_           enable_guard_allow_far
