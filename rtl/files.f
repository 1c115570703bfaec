rtl/knn_pkg.sv
rtl/eth/eth_pkg.sv
rtl/search/back/back_pkg.sv
rtl/primitives/ecp5_cells.sv
rtl/common/register_slice.sv
rtl/cdc/reset_sync.sv
rtl/cdc/cdc_sync.sv
rtl/cdc/cdc_pulse.sv
rtl/cdc/cdc_handshake.sv
rtl/cdc/cdc_unit_fifo.sv
rtl/top/clock_generator.sv
rtl/top/reset_controller.sv
rtl/eth/rgmii_receive.sv
rtl/eth/mac_receive.sv
rtl/eth/frame_parser.sv
rtl/eth/float_to_fixed.sv
rtl/eth/packet_writer.sv
rtl/eth/packet_reader.sv
rtl/eth/port_statistics.sv
rtl/eth/arp_transmit.sv
rtl/eth/rgmii_transmit.sv
rtl/eth/clock_monitor.sv
rtl/eth/eth_port.sv
rtl/hram/hram_phy.sv
rtl/hram/hram_capture.sv
rtl/hram/hram_training.sv
rtl/hram/hram_controller.sv
rtl/hram/scan_writer.sv
rtl/hram/scan_reader.sv
rtl/hram/scan_store.sv
rtl/search/front/bucket_queue.sv
rtl/search/front/home_slot.sv
rtl/search/front/keyframe_builder.sv
rtl/search/front/probe_engine.sv
rtl/search/front/query_scheduler.sv
rtl/search/front/query_transform.sv
rtl/search/front/rung_select.sv
rtl/search/front/search_front.sv
rtl/search/front/voxel_directory.sv
rtl/search/front/voxel_key.sv
rtl/search/back/bucket_streamer.sv
rtl/search/back/census_accumulator.sv
rtl/search/back/distance_lane.sv
rtl/search/back/lut_fifo.sv
rtl/search/back/reference_bank.sv
rtl/search/back/reference_store.sv
rtl/search/back/result_collector.sv
rtl/search/back/search_back.sv
rtl/host/bridge_port.sv
rtl/host/command_parser.sv
rtl/host/ft601_bus.sv
rtl/host/host_port.sv
rtl/host/job_memory.sv
rtl/host/job_queue.sv
rtl/host/mdio_master.sv
rtl/host/register_file.sv
rtl/host/result_packer.sv
rtl/host/upstream_multiplexer.sv
rtl/knn_top.sv
