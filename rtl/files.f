rtl/sync_bit.v
rtl/reset_sync.v
rtl/clock_gate.v
rtl/round_robin.v
rtl/sram_256x64.v
rtl/sram_256x32.v
rtl/secded_encode.v
rtl/secded_decode.v
rtl/bank_control.v
rtl/bank.v
rtl/crc32_term.v
rtl/crc32_fold.v
rtl/sector_skid.v
rtl/crc_stream.v
rtl/record_queue.v
rtl/verify_queue.v
rtl/retry_controller.v
rtl/work_router.v
rtl/client_crossbar.v
rtl/return_queue.v
rtl/response_router.v
rtl/l2_port.v
rtl/apb_bridge.v
rtl/event_counter.v
rtl/core_registers.v
rtl/metadata_unit.v
