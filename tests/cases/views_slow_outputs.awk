# expect: liberty func fast: pin spec_valid max clock-to-output from clk:
# expect: views: FAIL
# edits: saluda_sme_fast.lib
# Gives the fast model the slow corner's clock-to-output, about 2.2 times the fast one, as a model written with
# both corners loaded would.
/timing\(\) \{/ { clocked = 0 }
/timing_type : rising_edge;/ { clocked = 1 }
clocked && /cell_(rise|fall)\(/ { table = 1 }
table && /"/ {
    rest = $0
    line = ""
    while (match(rest, /-?[0-9]+(\.[0-9]+)?/)) {
        line = line substr(rest, 1, RSTART - 1) sprintf("%.5f", substr(rest, RSTART, RLENGTH) * 2.2)
        rest = substr(rest, RSTART + RLENGTH)
    }
    $0 = line rest
}
table && /^ *\}$/ { table = 0 }
{ print }
