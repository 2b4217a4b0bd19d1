# expect: liberty shift slow: library saluda_sme_slow, not saluda_sme_shift_slow
# expect: views: FAIL
# edits: saluda_sme_shift_slow.lib
# Gives the slow shift model the functional model's library name, which a chip cannot load beside it.
/^library \(saluda_sme_shift_slow\) \{$/ { $0 = "library (saluda_sme_slow) {" }
{ print }
