# ============================================================================
# late_enable.sed : macro clock gate enabled one cycle late
# ============================================================================

/^    diver_mmu_clock_gate u_macro_gate ($/i\
    logic late_enable;\
\
    always_ff @(posedge clock) begin\
        late_enable <= macro_chip_enable;\
    end\

s/^\(        \.enable  *\)(macro_chip_enable),$/\1(late_enable),/
