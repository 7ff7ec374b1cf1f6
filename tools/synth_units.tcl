# gatesyn script: sfu with every unit that the top instantiates, and the lane's own parts, kept
# as modules for the equivalence check unit by unit
# usage: gatesyn tools/synth_units.tcl OUT_DIR THREADS RTL_FILES..

set keep_units {
    sfu_occ sfu_rst_sync sfu_tap sfu_bist_ctrl sfu_clear sfu_winbuf sfu_intake
    sfu_depth_gate sfu_dispatch sfu_lane sfu_bank_arbiter sfu_write_xbar sfu_read_xbar
    sfu_bank_wrap sfu_bitmap_wrap sfu_allocator sfu_sweeper sfu_mm_port sfu_event_port
    sfu_lane_test sfu_lane_divide sfu_lane_blend sfu_lane_queue
}
source [file join [file dirname [info script]] synth.tcl]
