# ============================================================================
# mbist_wrong_record.sed  One injection case against a wrong record
# ============================================================================

# inject_up's case at element 5, macro 1 and address 341 expects address 342
/address = injection.every ? (down_element(injection.element) ? 511 : 0) : injection.address;/a\
    if (injection.element == 5 \&\& injection.macros == 7'b000_0010 \&\& injection.address == 341)\
      address = 342;
