# SLOT
dict set budget slot 2
dict set budget instance u_engine2
dict set budget column west
dict set budget row 2                          ;# engine rows count from the south band
dict set budget orientation R0

# CLOCK
# Late rising arrival at SS from the clk port. The engine's latency runs from its clk pin to
# its registers and SRAM clock pins.
dict set budget pin_arrival_ps 270.0
dict set budget pin_arrival_window_ps 15.0      ;# over all eight engine pins
dict set budget pin_driver BUFx2_ASAP7_75t_R    ;# the slew that the engine's constraints assume
dict set budget engine_latency_ps 210.5         ;# R20 engine, routed SS: 225.0 ps from its port less 14.5 ps (R19)
dict set budget engine_spread_ps 40.0
dict set budget register_match_ps 40.0          ;# the top's mean register arrival against pin plus latency

# PORTS
# Every boundary path runs between registers on both levels within one cycle. The engine owns
# its share from the mean arrival at its port registers and the top owns the rest. The top
# delivers every engine input at least 30 ps after that arrival; outputs have a minimum of 0.
dict set budget engine_share_ps {func 150.0 shift 150.0}
dict set budget outside_ps {func 738.9 shift 9850.0}
dict set budget input_minimum_ps 30.0
dict set budget inputs {rst_n smp_valid smp_frame smp_integ smp_data* cfg_unity rdo_ready cfg_valid cfg_write cfg_addr* cfg_wdata* scan_en scan_in*}
dict set budget outputs {rdo_pending rdo_valid rdo_last rdo_data* rdo_seq* cfg_done cfg_refused cfg_rdata* sts_overrun scan_out*}
