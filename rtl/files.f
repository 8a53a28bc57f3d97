# synthesizable sources, in dependency order
rtl/ctl/hcnn_regs_pkg.sv
rtl/common/cdc_sync.sv
rtl/common/rst_sync.sv
rtl/common/rst_sync_high.sv
rtl/common/cdc_pulse.sv
rtl/common/cdc_bus.sv
rtl/common/cdc_fifo.sv
rtl/common/cfg_copy.sv
rtl/ctl/clocks.sv
rtl/ctl/reset_ctl.sv
rtl/ctl/spi_slave.sv
rtl/ctl/regbank.sv
rtl/ctl/desc_store.sv
rtl/ctl/mem_window.sv
rtl/sched/scheduler.sv
rtl/sched/eng_if_cdc.sv
rtl/cam/cam_pkg.sv
rtl/cam/cam_capture.sv
rtl/cam/cam_link_monitor.sv
rtl/cam/cam_multiplier.sv
rtl/cam/cam_scaler.sv
rtl/cam/cam_writer.sv
rtl/cam/cam_port.sv
rtl/mem/hram_pkg.sv
rtl/mem/burst_slice.sv
rtl/mem/hram_ctrl.sv
rtl/mem/hram_io.sv
rtl/mem/hram_reset.sv
rtl/mem/hram_unit.sv
rtl/mem/capture_pacer.sv
rtl/mem/mem_port_cdc.sv
rtl/eth/eth_crc.sv
rtl/eth/payload_buffer.sv
rtl/eth/out_reader.sv
rtl/eth/eth_tx.sv
rtl/eth/rgmii_tx.sv
rtl/eth/rgmii_rx.sv
rtl/eth/mdio.sv
rtl/eth/eth_unit.sv
rtl/engine/engine_pkg.sv
rtl/engine/engine_fifo.sv
rtl/engine/engine_port.sv
rtl/engine/engine_reader.sv
rtl/engine/engine_depthwise.sv
rtl/engine/engine_pointwise.sv
rtl/engine/engine_writer.sv
rtl/engine/engine_copy.sv
rtl/engine/engine_region.sv
rtl/top/burst_merge.sv
rtl/top/hcnn_top.sv
