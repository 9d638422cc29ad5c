package hc_tb;

  import hc_ref_model::*;

  longint current_edge = 0;      // edge about to be sampled, or the last one while driving
  real period_ns = 0.833;

  function automatic void bench_fail(string message);
    $display("BENCH FAIL %s (edge %0d, %0t)", message, current_edge, $realtime);
    $error("%s", message);
  endfunction

  bit verbose = 0;
  int trace_window = -1;

  function automatic void trace(int window, string message);
    if (window == trace_window)
      $display("trace: window %0d %s (edge %0d)", window, message, current_edge);
  endfunction

  function automatic void note(string message);
    if (verbose)
      $display("note: %s (edge %0d)", message, current_edge);
  endfunction

  function automatic logic [31:0] random_word();
    return $urandom();
  endfunction

  function automatic int random_range(int low, int high);
    if (high <= low)
      return low;
    return low + int'($urandom_range(0, high - low));
  endfunction

  `include "hc_tb_thread.svh"
  `include "hc_tb_command.svh"
  `include "hc_tb_packet_memory.svh"
  `include "hc_tb_csr.svh"
  `include "hc_tb_ring.svh"

endpackage
