# expect: liberty shift fast: pin scan_en: no setup_rising arc against clk
# expect: liberty shift fast: pin scan_en: no hold_rising arc against fab_clk
# expect: views: FAIL
# edits: saluda_sme_shift_fast.lib
# Drops the scan_en arcs from the fast shift model, as a model written from the functional constraints would.
/pin\("scan_en"\)/ { inside = 1 }
inside && /^      timing\(\) \{$/ { arc = 1 }
arc {
    if ($0 ~ /^      \}$/) arc = 0
    next
}
/^    \}$/ { inside = 0 }
{ print }
