# Written by tests/cases/power_reports/power_runs.py: toggles per second and static probability
set "::so::activity(clk_core)" {1.6e+09 0.5}
set "::so::activity(g_pagebuf\[0\].u_pagebuf.g_buf\[0\].u_ram.u_macro.clk)" {1.6e+09 0.5}
set "::so::activity(g_pagebuf\[0\].u_pagebuf.g_buf\[0\].u_ram.u_macro.ce_in)" {1.8e+08 0.3}
set "::so::activity(g_pagebuf\[0\].u_pagebuf.g_buf\[0\].u_ram.u_macro.we_in)" {600000 0.1}
set "::so::activity(g_pagebuf\[1\].u_pagebuf.g_buf\[1\].u_ram.u_macro.clk)" {1.6e+09 0.5}
set "::so::activity(g_pagebuf\[1\].u_pagebuf.g_buf\[1\].u_ram.u_macro.ce_in)" {1.7e+08 0.4}
set "::so::activity(g_pagebuf\[1\].u_pagebuf.g_buf\[1\].u_ram.u_macro.we_in)" {600000 0.1}
set "::so::activity(u_stage.g_ram\[2\].u_ram.u_macro.clk)" {1.6e+09 0.5}
set "::so::activity(u_stage.g_ram\[2\].u_ram.u_macro.ce_in)" {2.4e+08 0.2}
set "::so::activity(u_stage.g_ram\[2\].u_ram.u_macro.we_in)" {2.1e+08 0.15}
set "::so::activity(u_stage.g_ram\[2\].g_entry\[1\].data\[5\]\$_DFFE_PP_.CLK)" {1.6e+09 0.5}
set "::so::activity(g_verdict.state\[0\]\$_SDFF_PP0_.CLK)" {1.6e+09 0.5}
set "::so::activity(u_regport.u_status_sync.stage1\$_DFF_P_.CLK)" {1.6e+09 0.5}
