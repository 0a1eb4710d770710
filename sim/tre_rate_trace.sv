// The bench runs unchanged inside this wrapper, which prints one line a core cycle with the
// derivative's queue credits and occupancies once traffic has begun.
module tre_rate_trace;

  funchal_tre_tb bench ();

  localparam int ENGINES = 3;

  int queue_credits [ENGINES];
  int engine_credits [ENGINES];
  int release_queue [ENGINES];
  int slow_busy [ENGINES];
  int c_held [ENGINES];
  int drop_queue;

  always @(posedge bench.clk) begin
    queue_credits[0] = bench.dut.u_distributor.g_lane[0].g_present.credits_q;
    queue_credits[1] = bench.dut.u_distributor.g_lane[1].g_present.credits_q;
    queue_credits[2] = bench.dut.u_distributor.g_lane[2].g_present.credits_q;
    engine_credits[0] = bench.dut.g_engine[0].u_engine.credits;
    engine_credits[1] = bench.dut.g_engine[1].u_engine.credits;
    engine_credits[2] = bench.dut.g_engine[2].u_engine.credits;
    release_queue[0] = bench.dut.u_release_merge.g_source[0].g_present.u_queue.stored_count
                     + bench.dut.u_release_merge.g_source[0].g_present.u_queue.head_valid;
    release_queue[1] = bench.dut.u_release_merge.g_source[1].g_present.u_queue.stored_count
                     + bench.dut.u_release_merge.g_source[1].g_present.u_queue.head_valid;
    release_queue[2] = bench.dut.u_release_merge.g_source[2].g_present.u_queue.stored_count
                     + bench.dut.u_release_merge.g_source[2].g_present.u_queue.head_valid;
    drop_queue = bench.dut.u_release_merge.g_source[4].g_present.u_queue.stored_count
               + bench.dut.u_release_merge.g_source[4].g_present.u_queue.head_valid;
    slow_busy[0] = !bench.dut.g_engine[0].u_engine.slow_idle;
    slow_busy[1] = !bench.dut.g_engine[1].u_engine.slow_idle;
    slow_busy[2] = !bench.dut.g_engine[2].u_engine.slow_idle;
    c_held[0] = bench.dut.g_engine[0].u_engine.c_valid && !bench.dut.g_engine[0].u_engine.c_advance;
    c_held[1] = bench.dut.g_engine[1].u_engine.c_valid && !bench.dut.g_engine[1].u_engine.c_advance;
    c_held[2] = bench.dut.g_engine[2].u_engine.c_valid && !bench.dut.g_engine[2].u_engine.c_advance;
    if (bench.accepted_count > 0)
      $display("TRACE %0d %0d %0d %0d %0d %0d %0d %0d %0d %0d %0d %0d %0d %0d %0d %0d %0d %0d %0d %0d %0d",
               bench.cycle, bench.accepted_count, bench.desc_in_valid, bench.desc_in_ready,
               bench.rel_out_valid, bench.dut.u_distributor.main_data_q[95:94],
               bench.dut.u_distributor.main_valid_q,
               queue_credits[0], queue_credits[1], queue_credits[2],
               engine_credits[0], engine_credits[1], engine_credits[2],
               release_queue[0], release_queue[1], release_queue[2], drop_queue,
               slow_busy[0], slow_busy[1], slow_busy[2], c_held[0] + 2 * c_held[1] + 4 * c_held[2]);
  end

endmodule
