# ============================================================================
# rotated_pn.sed  Preloads of the rotated PN511 and PN63
# ============================================================================

# These give the standard's sequences rotated by 13 and 12 symbols
s/9'b000000010/9'b010000000/g
s/6'b111001/6'b100111/g
