rtl/tpoh_pkg.sv
rtl/tpoh_clock_gate.sv
rtl/tpoh_sync.sv
rtl/tpoh_reset_sync.sv
rtl/tpoh_link_reset.sv
rtl/tpoh_async_fifo.sv
rtl/tpoh_trace_ram.sv
rtl/tpoh_fold.sv
rtl/tpoh_init.sv
rtl/tpoh_rx_link.sv
rtl/tpoh_ret_link.sv
rtl/tpoh_merge.sv
rtl/tpoh_cfg.sv
rtl/tpoh_trace.sv
rtl/tpoh_vtctx_ram.sv
rtl/tpoh_merge_queue.sv
rtl/tpoh_trace_reply.sv
rtl/tpoh_ho_ctx.sv
rtl/tpoh_inserter.sv
rtl/tpoh_out_fifo.sv
rtl/tpoh_lane_pipe.sv
rtl/tpoh_lane.sv
rtl/tpoh.sv
