# Written by tests/cases/power_reports/power_runs.py: toggles per second and static probability
set "::so::activity(clk_core)" {1.6e+09 0.5}
set "::so::activity(u_bucket.g_hash_bank\[0\].u_ram.u_macro.rclk)" {1.6e+09 0.5}
set "::so::activity(u_bucket.g_hash_bank\[0\].u_ram.u_macro.wclk)" {1.6e+09 0.5}
set "::so::activity(u_bucket.g_hash_bank\[0\].u_ram.u_macro.ren_in)" {2e+08 0.25}
set "::so::activity(u_bucket.g_hash_bank\[0\].u_ram.u_macro.wen_in)" {1e+08 0.5}
set "::so::activity(u_fetch.g_cwin_bank\[1\].u_ram.u_macro.rclk)" {1.6e+09 0.5}
set "::so::activity(u_fetch.g_cwin_bank\[1\].u_ram.u_macro.wclk)" {1.6e+09 0.5}
set "::so::activity(u_fetch.g_cwin_bank\[1\].u_ram.u_macro.ren_in)" {5e+07 0.1}
set "::so::activity(u_fetch.g_cwin_bank\[1\].u_ram.u_macro.wen_in)" {4e+07 0.2}
set "::so::activity(u_bucket.valid_bits\[0\]\[0\]\$_SDFFE_PPNP_.CLK)" {1.6e+09 0.5}
set "::so::activity(u_fetch.fetch_cursor\[3\]\$_DFF_P_.CLK)" {1.6e+09 0.5}
set "::so::activity(pk_data\[0\]\$_DFF_P_.CLK)" {1.6e+09 0.5}
