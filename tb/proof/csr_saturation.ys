# ===========================================================================
# csr_saturation.ys : UOP_COUNT and CREDIT_COUNT stop at all ones
# ===========================================================================
read_slang rtl/common/sync_2ff.sv rtl/spine/revision_cell.sv rtl/spine/csr_core.sv tests/models/asap7_cells.sv --top csr_core
hierarchy -top csr_core
proc
flatten
expose csr_core/w:uop_count csr_core/w:credit_count

read_slang tb/proof/csr_saturation.sv --top csr_saturation
hierarchy -top csr_saturation
proc
flatten
chformal -lower
opt_clean
sat -tempinduct -prove-asserts -set-init-def -set-def-inputs -seq 1 -maxsteps 4 -verify
