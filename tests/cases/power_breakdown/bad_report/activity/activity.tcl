set "::so::activity(u_first.value_reg.Q)" {1.37e+06 0.5}
set "::so::activity(u_second.value_reg.Q)" {1.37e+05 0.1}
