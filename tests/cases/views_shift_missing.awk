# expect: saluda_sme_shift_fast.lib missing
# expect: views: FAIL
# edits: saluda_sme_shift_fast.lib
# Leaves the fast shift model out.
{ next }
