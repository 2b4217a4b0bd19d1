set "::so::activity(a\[0\])" {2.5e+06 0.5}
set "::so::activity(u_a.state_reg.Q)" {1.2e+06 0.25}
set "::so::activity(u_b.state_reg.Q)" {fast 0.5}
set "::so::activity(y)" {1.2e+06 0.75}
# The third line gives a rate that is not a number. Read with unit_connections_small.v.
# expect: unit connections: FAIL, tests/cases/unit_connections_bad_activity.tcl line 3: unparsed activity line
