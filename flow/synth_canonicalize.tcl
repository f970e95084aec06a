# clock gates to the kit's ICG
# slang elaborates one module per instance (iwe_clock_gate$PATH), so every such cell is given the
# plain type first and then mapped as a whole. The behavioural latch never reaches the netlist.
set gate_modules [tee -q -s result.string select -list-mod iwe_clock_gate iwe_clock_gate\$*]
foreach module $gate_modules {
    chtype -map $module iwe_clock_gate
}
techmap -map [file join [file dirname [info script]] clock_gate_map.v] t:iwe_clock_gate
hierarchy -top $::env(DESIGN_NAME)

set remaining [tee -q -s result.string select -list t:iwe_clock_gate*]
if {$remaining ne ""} {
    error "clock gates left unmapped: $remaining"
}

# carry steps
# The walker's compares and differences after the segment bank read are trees of carry steps. Each
# step stays a module of its own through mapping, because ABC sees no delay on the bank outputs
# and folded the whole tree into a ripple of 14 majority gates in r13.
set step_modules [tee -q -s result.string select -list-mod iwe_carry_step*]
if {$step_modules eq ""} {
    error "no carry steps found"
}
foreach module $step_modules {
    setattr -mod -set keep_hierarchy 1 $module
}

# Register arrays are mapped to flops here, because the later memory passes renumber the bits of
# an array and widen some, and the flops would then carry the names of other RTL bits.
memory_collect
memory_map
