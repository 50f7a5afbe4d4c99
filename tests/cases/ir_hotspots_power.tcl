set ::so::net "VDD"
set ::so::watts [list "clkbuf_0_clk" "7e-05" "u_alpha.count_q\[0\]\$_DFF_P_" "1.4e-05" "_101_" "7e-06" "_102_" "7e-06" "hold7" "3.5e-06" "u_alpha.u_gate.u_icg" "7e-06" "u_beta.flag\$_DFF_P_" "1.4e-05" "u_beta.mark\$_DFF_P_" "1.4e-05" "_103_" "7e-06" "g_ram.u_ram" "0.0014" "_104_" "7e-06" "output5" "7e-06"]
