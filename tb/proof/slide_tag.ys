# ===========================================================================
# slide_tag.ys : bank 0's slide report tags reach no tracker output
# ===========================================================================
# The tracker loads its staging register from the tag of
# each lane's result bank: bank 0 where bank 0 reports a result, and bank 1
# otherwise. A slide report's tag in bank 0 therefore never reaches it, and
# the staging register stays paired by name; a slide tag in bank 1 does, so
# the proof with MASK_BANKS of 2'b10 must fail on the staging register.
read_slang rtl/spine/credit_track.sv tb/proof/slide_tag_wrap.sv --top slide_tag_plain --top slide_tag_masked -G MASK_BANKS=2'b01
proc
opt_clean

# Nets that may differ are left unpaired: the masked tag and the tag match
# of each report, which the unmatched-result flag qualifies by the slide bit
cd slide_tag_masked
rename u_track.lane_write_tag masked_lane_write_tag
rename u_track.result_matched masked_result_matched
cd ..

equiv_make slide_tag_plain slide_tag_masked slide_tag_equiv
hierarchy -top slide_tag_equiv
equiv_simple -seq 2
equiv_induct -seq 4
equiv_status -assert
