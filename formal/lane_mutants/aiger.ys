# ============================================================================
# aiger.ys : proof design to AIGER, every register from zero
# ============================================================================

hierarchy -top proof_top
proc
flatten
opt_clean
memory -nomap
memory_map
opt -full

# zero start and undriven nets
setundef -undriven -zero
setundef -init -zero
async2sync

# gates to AIG
techmap
opt -fast
dffunmap
aigmap
opt_clean -purge
stat
write_aiger -zinit proof.aig
