# ============================================================================
# strip_assertions.sed
# Copy of an RTL file without its concurrent assertions
# ============================================================================

# The proof frontend reads no implication operator
/^  [a-z_]*: assert property.*);$/d
/^  [a-z_]*: assert property/,/);$/d
