# expect: lef: pin in_valid: place
# expect: views: FAIL
# edits: saluda_sme.lef
# Moves in_valid one track along the west edge in the abstract.
/^  PIN in_valid$/ { inside = 1 }
inside && $1 == "RECT" { $3 += 4.2; $5 += 4.2; $0 = "        " $0 }
/^  END in_valid$/ { inside = 0 }
{ print }
