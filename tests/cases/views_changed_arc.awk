# expect: liberty func fast: pin in_valid hold against clk:
# expect: views: FAIL
# edits: saluda_sme_fast.lib
# Makes the hold requirement of in_valid 50 ps longer in the fast model.
/pin\("in_valid"\)/ { inside = 1 }
inside && /timing_type : hold_rising;/ { arc = 1 }
inside && /timing\(\) \{/ { arc = 0 }
/^    \}$/ { inside = 0; arc = 0 }
arc && /"/ {
    rest = $0
    line = ""
    while (match(rest, /-?[0-9]+(\.[0-9]+)?/)) {
        line = line substr(rest, 1, RSTART - 1) sprintf("%.5f", substr(rest, RSTART, RLENGTH) + 0.05)
        rest = substr(rest, RSTART + RLENGTH)
    }
    $0 = line rest
}
{ print }
