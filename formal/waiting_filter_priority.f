// ============================================================================
// waiting_filter_priority.f   sources and cut units of the drop's proof
// ============================================================================

kit_cells.sv
clock_gate.sv
synchronizer.sv
reset_synchronizer.sv
reference_ticker.sv
tick_receiver.sv
message_ingest.sv
config_registers.sv
update_queue.sv
bank_memory.sv
bank_pipeline.sv
port_pacer.sv
grant_arbiter.sv
accept_arbiter.sv
matcher.sv
grant_packer.sv
credit_scheduler.sv
eligibility_matrix.sv
eligibility_matrix_variant.sv
waiting_filter_priority_product.sv
--blackboxed-module message_ingest
--blackboxed-module config_registers
--blackboxed-module update_queue
--blackboxed-module bank_memory
--blackboxed-module port_pacer
--blackboxed-module grant_packer
--blackboxed-module reference_ticker
--blackboxed-module tick_receiver
--blackboxed-module reset_synchronizer
