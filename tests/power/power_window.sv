// Steady-traffic window of the bench's power runs, a second top beside the bench
module power_window;

  string   test_name = "workload";
  longint  first_beat;
  longint  last_beat;
  realtime start;
  realtime stop;

  initial begin
    void'($value$plusargs("test=%s", test_name));
    case (test_name)
      // Input frames 1 to 3 of 4: the engine works on every one of them
      "workload": begin first_beat = 16384; last_beat = 4 * 16384; end
      // The second of the two half-rate frames
      "halfrate": begin first_beat = 16384; last_beat = 2 * 16384; end
      "idle":     begin first_beat = 0; last_beat = 0; end
      default: $fatal(1, "power_window: no window for %s", test_name);
    endcase

    if (test_name == "idle") begin
      // 3,000 cycles once the start-up clear has finished and the input is ready
      wait (dibber_udc_tb.seen_s_ready === 1'b1);
      repeat (100) @(posedge dibber_udc_tb.clk_core);
      start = $realtime;
      repeat (3000) @(posedge dibber_udc_tb.clk_core);
      stop = $realtime;
    end else begin
      wait (dibber_udc_tb.accepted_beats >= first_beat);
      start = $realtime;
      wait (dibber_udc_tb.accepted_beats >= last_beat);
      stop = $realtime;
    end
    $display("POWER WINDOW %0d %0d", longint'(start * 1000), longint'(stop * 1000));

    // The activity run ends with the window
    if ($test$plusargs("power_window_stop")) $finish;
  end

endmodule
