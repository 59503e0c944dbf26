# ===========================================================================
# slide_tag.ys : slide report tags reach no credit output
# ===========================================================================
read_slang rtl/spine/credit_track.sv tb/proof/slide_tag_wrap.sv --top slide_tag_plain --top slide_tag_masked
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
