rtl/ft_clock_gate.sv
rtl/ft_sync2.sv
rtl/ft_reset_sync.sv
rtl/ft_sram_1p.sv
rtl/ft_sram_2p.sv
rtl/ft_regport.sv
rtl/ft_config.sv
rtl/ft_capture.sv
rtl/ft_sequencer.sv
rtl/ft_prefix_add.sv
rtl/ft_accumulator.sv
rtl/ft_lane.sv
rtl/ft_bank.sv
rtl/ft_power.sv
rtl/ft_detector.sv
rtl/ft_recorr_engine.sv
rtl/ft_cordic.sv
rtl/ft_divider.sv
rtl/ft_log_power.sv
rtl/ft_record_fifo.sv
rtl/ft_estimator.sv
rtl/firetail_rge.sv
