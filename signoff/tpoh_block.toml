# Hatchetfish-TPOH sign-off, memories, scan and crossings of both revisions

# Memories
[[macro]]
name = "RM_IHPSG13_1P_1024x64_c2_bm_bist"

[[macro]]
name = "RM_IHPSG13_1P_512x64_c2_bm_bist"

[[macro]]
name = "RM_IHPSG13_2P_512x32_c2_bm_bist"

# Scan
[[inserted]]
hold = { scan_en = 0, scan_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped in and stitched by the layout flow after the floorplan"

# Crossings between clk_core and clk_rx
[[crossing]]
scheme = "synchroniser"
from = ["u_init.init_done", "u_merge.dispatched_gray", "u_merge.returned_gray", "u_ret_fifo.rd_gray", "u_ret_fifo.wr_gray", "u_rx_fifo.rd_gray", "u_rx_fifo.wr_gray"]
reason = "Gray-coded FIFO pointers and per-lane credit counts, and the level that ends the initialization sweep, each through a two-flop synchronizer"

[[crossing]]
scheme = "qualified"
from = ["u_rx_fifo.g_word[*].stored"]
to = ["u_cfg.word"]
reason = "receive FIFO words, read only once the synchronized write pointer shows them written"

[[crossing]]
scheme = "qualified"
from = ["u_ret_fifo.g_word[*].stored"]
to = ["u_ret_link.ret_data"]
reason = "return FIFO words, read only once the synchronized write pointer shows them written"

[[crossing]]
scheme = "reset"
modes = ["func"]
from = ["rst_core_n"]
to = ["u_rx_link_reset.meta", "u_rx_link_reset.meta_far"]
reason = "a core reset reaches clk_rx only as a level, through the two-flop chains of the receive side's link reset (meta, held and meta_far, held_far), which assert its link and pointer resets at a clk_rx edge"

[[crossing]]
scheme = "reset"
modes = ["func"]
from = ["rst_rx_n"]
to = ["u_core_link_reset.meta", "u_core_link_reset.meta_far"]
reason = "a receive reset reaches clk_core only as a level, through the two-flop chains of the core's link reset (meta, held and meta_far, held_far), which assert the decoder's and the FIFO sides' resets at a clk_core edge"
