number,draw,verdict,run,change
0,all,caught,test=reset_port,"rtl/tributary/fft_reorder.sv:55: u_real_fft.read_step[2] stuck at 1 in 'read_step + 4'd1', in the logic of u_real_fft.u_reorder.read_next (Yosys's $add, pin A, bit 2 of 4)"
1,all,caught,test=reset_port,"rtl/tributary/fft_twiddle.sv:85: bit 10 of 'data_im * cosine_high - data_re * sine_high' stuck at 0, in the logic of u_real_fft.u_twiddle_bottom.high_im (Yosys's $sub, pin Y, bit 10 of 19)"
2,all,caught,test=reset_port,rtl/tributary/tributary.sv:86: record_first_q stuck at 0
3,all,equivalent,,"rtl/tributary/fft_butterfly.sv:41: u_real_fft.u_stage3.sum_im[4] stuck at 1 in 'if (enable) begin', in the logic of u_real_fft.u_stage3.sum_im (Yosys's $mux, pin A, bit 4 of 13)"
4,all,survived,,"rtl/tributary/moment_accumulator.sv:28: bit 3 of the value after 'busy_count <= '0;' inverted, in the logic of u_moment_accumulator.busy_count (Yosys's $mux, pin Y, bit 3 of 5)"
5,all,caught,test=reset_port,"rtl/tributary/fft_eighth_twiddle.sv:31: u_real_fft.u_eighth_top.sum_scaled[23] stuck at 0 (Yosys's $mul, pin Y, bit 23 of 27)"
6,all,caught,test=reset_port,"rtl/tributary/fft_split.sv:117: bit 10 of 'odd_im * twiddle_high_re' inverted in 'odd_re * twiddle_high_im + odd_im * twiddle_high_re', in the logic of u_real_fft.u_split_odd.high_im (Yosys's $add, pin B, bit 10 of 23)"
7,all,survived,,"rtl/tributary/real_fft.sv:469: bit 4 of the value after 'tag_early <= tag_in;' inverted, in the logic of u_real_fft.tag_early (Yosys's $mux, pin Y, bit 4 of 5)"
8,all,caught,test=reset_port,"rtl/tributary/fft_commutator.sv:42: bit 0 of a constant inverted in 'bottom_line[DEPTH-1]', in the logic of u_real_fft.u_commute2.bottom_out (Yosys's $memrd_v2, pin ADDR, bit 0 of 2)"
9,all,caught,test=reset_port,"rtl/tributary/record_buffer.sv:68: 'read_count != 4'd15' stuck at 0, in the logic of u_record_buffer.read_active"
10,all,caught,test=reset_port,rtl/common/clock_gate.sv:12: u_record_buffer.g_buffer[0].g_word[0].u_word_gate.clk stuck at 1 at pin CLK of u_record_buffer.g_buffer[1].g_word[0].u_word_gate.u_cell
11,all,caught,test=reset_port,"rtl/tributary/fft_reorder.sv:40: the value after 'if (write_odd) begin' inverted in 'for (int bank = 0; bank < 2; bank++) begin', in the logic of u_real_fft.u_reorder.odd_store"
12,all,caught,test=reset_capture,"rtl/tributary/fft_twiddle.sv:82: bit 2 of 'data_re * cosine_low' inverted, in the logic of u_real_fft.u_twiddle_bottom.low_re (Yosys's $mul, pin Y, bit 2 of 19)"
13,all,caught,test=reset_port,"rtl/tributary/fft_reorder.sv:42: 'write_entry == entry[2:0]' stuck at 0 in 'write_enable && write_bank == bank[0] && write_entry == entry[2:0]', in the logic of u_real_fft.u_reorder.even_store"
14,all,survived,,"rtl/tributary/fft_reorder.sv:59: u_real_fft.u_reorder.reverse_even[8] stuck at 0 in 'if (enable) begin', in the logic of u_real_fft.u_reorder.reverse_even (Yosys's $mux, pin A, bit 8 of 28)"
15,all,caught,test=reset_port,"rtl/tributary/fft_reorder.sv:63: bit 26 of 'even_store[read_bank][read_mirror]' stuck at 1, in the logic of u_real_fft.u_reorder.reverse_even (Yosys's $bmux, pin Y, bit 26 of 28)"
16,all,caught,test=reset_port,"rtl/tributary/fft_split.sv:124: u_real_fft.u_split_even.total_re[15] stuck at 1 (Yosys's $add, pin Y, bit 15 of 29)"
17,all,caught,test=reset_port,"rtl/tributary/fft_butterfly.sv:40: u_real_fft.u_stage4.difference_im[7] stuck at 0 (Yosys's $dff, pin Q, bit 7 of 14)"
18,all,caught,test=reset_port,rtl/tributary/real_fft.sv:51: u_real_fft.enable_q stuck at 0
19,all,caught,test=reset_port,"rtl/tributary/fft_butterfly.sv:31: u_real_fft.u_stage3.rotate stuck at 0 as the condition of 'if (rotate) begin', in the logic of u_real_fft.u_stage3.turned_im"
20,all,survived,,"rtl/tributary/moment_accumulator.sv:50: u_moment_accumulator.flags_go[2] inverted (Yosys's $dff, pin Q, bit 2 of 3)"
21,all,caught,test=reset_port,"rtl/tributary/fft_butterfly.sv:44: u_real_fft.u_stage1.top_wide_re[3] stuck at 0 in 'top_wide_re - turned_re', in the logic of u_real_fft.u_stage1.difference_re (Yosys's $sub, pin A, bit 3 of 9)"
22,all,caught,test=reset_port,"rtl/tributary/fft_reorder.sv:44: the value after 'odd_store[bank][entry] <= entry[3] ? write_high : write_low;' inverted, in the logic of u_real_fft.u_reorder.even_store"
23,all,caught,test=reset_port,"rtl/tributary/fft_reorder.sv:44: the value after 'odd_store[bank][entry] <= entry[3] ? write_high : write_low;' stuck at 0, in the logic of u_real_fft.u_reorder.even_store"
24,all,equivalent,,"u_real_fft.u_stage4.sum_im[9] inverted in 'memwr_v2', in the logic of u_real_fft.u_reorder.odd_store (Yosys's $memwr_v2, pin DATA, bit 303 of 448)"
25,all,equivalent,,"rtl/tributary/moment_accumulator.sv:165: u_moment_accumulator.done_sum_squared[17] stuck at 1 in 'if (record_done) begin', in the logic of u_moment_accumulator.done_sum_squared (Yosys's $mux, pin A, bit 17 of 27)"
26,all,caught,test=reset_port,"rtl/tributary/fft_reorder.sv:42: 'write_enable && write_bank == bank[0] && write_entry == entry[2:0]' inverted, in the logic of u_real_fft.u_reorder.even_store"
27,all,caught,test=reset_port,"rtl/tributary/fft_split.sv:125: bit 14 of a constant inverted in '(32'(even_late_im) <<< 14) + (32'(high_im) <<< 8) + 32'(low_im) + 32'sd16384', in the logic of u_real_fft.u_split_even.total_im (Yosys's $add, pin B, bit 14 of 16)"
28,all,caught,test=reset_port,"rtl/tributary/fft_twiddle.sv:81: u_real_fft.u_commute1.enable inverted as the condition of 'if (enable) begin', in the logic of u_real_fft.u_twiddle_top.high_im"
29,all,caught,test=reset_port,"rtl/tributary/real_fft.sv:490: u_real_fft.bin_index[4] stuck at 1 (Yosys's $memrd_v2, pin DATA, bit 3 of 5)"
30,all,caught,test=reset_port,"rtl/tributary/real_fft.sv:357: 'phase_write != 4'd15' stuck at 1, in the logic of u_real_fft.write_active"
31,all,survived,,"rtl/tributary/real_fft.sv:43: 'busy_count != '0' stuck at 0, in the logic of u_real_fft.busy_count"
32,all,caught,test=reset_port,"rtl/tributary/fft_reorder.sv:42: 'write_enable && write_bank == bank[0]' stuck at 0, in the logic of u_real_fft.u_reorder.even_store"
90,control,caught,test=reset_port,rtl/tributary/moment_accumulator.sv:173: u_moment_accumulator.power_ready inverted
91,control,survived,,"rtl/tributary/real_fft.sv:52: 'busy_count != '0' stuck at 1, in the logic of u_real_fft.enable_q"
92,control,caught,test=reset_port,"rtl/tributary/moment_accumulator.sv:26: u_moment_accumulator.busy_count[1] stuck at 0 (Yosys's $dff, pin Q, bit 1 of 5)"
93,control,survived,,"rtl/tributary/fft_reorder.sv:59: u_real_fft.u_commute1.enable stuck at 1 as the condition of 'if (enable) begin', in the logic of u_real_fft.u_reorder.reverse_odd"
94,control,caught,test=reset_port,"rtl/tributary/fft_reorder.sv:44: the value after 'odd_store[bank][entry] <= entry[3] ? write_high : write_low;' stuck at 1, in the logic of u_real_fft.u_reorder.even_store"
95,control,caught,test=reset_port,"rtl/tributary/record_buffer.sv:36: u_record_buffer.tap_write stuck at 0 in 'tap_write && tap_buffer == buffer[0]', in the logic of u_record_buffer.g_buffer[1].g_word[7].word_write"
96,control,caught,test=reset_port,"rtl/tributary/moment_accumulator.sv:141: u_moment_accumulator.enable_q inverted as the condition of 'if (enable_q) begin', in the logic of u_moment_accumulator.flags_record"
97,control,caught,test=reset_port,"rtl/tributary/moment_accumulator.sv:175: u_moment_accumulator.enable_q inverted as the condition of 'if (!rst_n) begin', in the logic of u_moment_accumulator.power_ready"
98,control,caught,test=reset_port,"rtl/tributary/fft_reorder.sv:42: u_real_fft.write_bank stuck at 0 in 'write_bank == bank[0]', in the logic of u_real_fft.u_reorder.even_store"
99,control,caught,test=reset_port,"rtl/tributary/fft_butterfly.sv:41: u_real_fft.u_commute1.enable inverted as the condition of 'if (enable) begin', in the logic of u_real_fft.u_stage3.sum_im"
100,control,caught,test=reset_port,rtl/tributary/moment_accumulator.sv:209: u_moment_accumulator.copy_ready inverted
101,control,caught,test=reset_port,"rtl/tributary/tributary.sv:142: u_record_buffer.read_first inverted in 'sample_first <= 1'b0;', in the logic of sample_first"
102,control,caught,test=reset_port,"rtl/tributary/moment_accumulator.sv:165: u_moment_accumulator.record_done inverted as the condition of 'if (record_done) begin', in the logic of u_moment_accumulator.done_sum_squared"
103,control,caught,test=reset_port,"rtl/tributary/fft_split.sv:113: u_real_fft.u_commute1.enable inverted as the condition of 'if (enable) begin', in the logic of u_real_fft.u_split_odd.even_late_im"
104,control,caught,test=reset_port,rtl/tributary/record_buffer.sv:36: u_record_buffer.g_buffer[0].g_word[4].word_write stuck at 1
105,control,caught,test=reset_port,"rtl/tributary/real_fft.sv:372: the value after 'end else if (start_line[READ_START-2]) begin' inverted, in the logic of u_real_fft.read_active"
106,control,caught,test=reset_port,"rtl/tributary/fft_reorder.sv:42: 'write_entry == entry[2:0]' stuck at 0 in 'write_enable && write_bank == bank[0] && write_entry == entry[2:0]', in the logic of u_real_fft.u_reorder.even_store"
107,control,caught,test=reset_port,"rtl/tributary/fft_reorder.sv:40: the value after 'for (int bank = 0; bank < 2; bank++) begin' inverted, in the logic of u_real_fft.u_reorder.odd_store"
108,control,survived,,"rtl/tributary/fft_split.sv:47: u_real_fft.u_commute1.enable stuck at 1 as the condition of 'if (enable) begin', in the logic of u_real_fft.u_split_odd.odd_im"
109,control,caught,test=reset_port,"rtl/tributary/real_fft.sv:475: u_real_fft.start_line[31] stuck at 1 as the condition of 'tag_late <= tag_middle;', in the logic of u_real_fft.tag_late"
