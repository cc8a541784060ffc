# Activity file cut short before the loop that applies it
# Expected: activity annotates 0.00% of the pins
# The first lines of sign-off's windowed workload activity for tw-220-eco2,
# without the rest of the pins and without the closing loop.
set "::so::activity(clk)" {2.45724e+09 0.500019}
set "::so::activity(m_axis_tvalid)" {6.38904e+08 0.437653}
set "::so::activity(rst_n)" {0 1}
set "::so::activity(s_axis_tlast)" {6.1623e+08 0.495441}
set "::so::activity(s_axis_tuser)" {6.30858e+08 0.38459}
set "::so::activity(s_axis_tvalid)" {6.14035e+08 0.25044}
set "::so::activity(scan_en)" {0 0}
set "::so::activity(m_axis_tdata\[0\])" {3.70104e+08 0.291738}
set "::so::activity(m_axis_tdata\[1\])" {4.13624e+08 0.435867}
set "::so::activity(m_axis_tdata\[2\])" {3.87658e+08 0.473926}
set "::so::activity(m_axis_tdata\[3\])" {4.24961e+08 0.422723}
set "::so::activity(m_axis_tdata\[4\])" {4.30812e+08 0.495657}
