// Window order state

module amm_window_state (
  input  logic        clk,
  input  logic        rst_n,

  // clearing after reset
  input  logic        clear_active,
  input  logic [6:0]  clear_index,

  // P1 read
  input  logic        read_p1,
  input  logic [7:0]  window_p1,

  // P2 operation
  input  logic        request,
  input  logic        release_op,
  input  logic        completion,
  input  logic        probe,
  input  logic [7:0]  window,
  input  logic        matched,
  input  logic        is_fence,
  input  logic        is_put,
  input  logic        is_atomic,
  input  logic        ordered,
  input  logic        tracker_hit,
  input  logic        entry_ok,
  input  logic [4:0]  entry,
  input  logic [6:0]  slot,
  input  logic [6:0]  link,
  input  logic        put_completion,
  input  logic        atomic_completion,

  // link of the old tail
  output logic        link_write,
  output logic [6:0]  link_address,
  output logic [6:0]  link_data,

  // P3 results
  output logic        p3_dispatch,
  output logic        p3_cancel,
  output logic        p3_park,
  output logic        p3_remove,
  output logic        p3_free,
  output logic [6:0]  p3_free_slot,
  output logic        p3_entry_valid,
  output logic [4:0]  p3_entry,
  output logic        p3_entry_set,
  output logic        p3_ask,
  output logic [7:0]  p3_window,
  output logic [6:0]  p3_ask_slot,
  output logic        p3_flag,
  output logic        p3_wake,
  output logic        p3_ignored
);

  // the atomic-wait copy and the spare bits are never read back
  // verilator lint_off UNUSEDSIGNAL
  logic [63:0] row;
  // verilator lint_on UNUSEDSIGNAL
  logic [27:0] row_half;
  logic [27:0] state;
  logic [31:0] new_state;
  logic [27:0] prev_state;
  logic        forward;
  logic        write_p2;

  logic [6:0]  head;
  logic [6:0]  tail;
  logic        queued;
  logic [7:0]  puts;
  logic [4:0]  atomics;

  logic        puts_zero;
  logic        puts_full;
  logic        atomics_zero;
  logic        atomics_full;
  logic        atomic_wait;
  logic        blocked;
  logic        last;

  logic        park;
  logic        hold;
  logic        remove;
  logic        send;
  logic        go;
  logic        put_done;
  logic        atomic_done;
  logic        wait_flag;

  logic [7:0]  new_puts;
  logic [4:0]  new_atomics;
  logic [6:0]  new_head;
  logic [6:0]  new_tail;
  logic        new_queued;

  // write back every matched request, release and completion
  assign write_p2 = (request & matched) | release_op | completion;

  // state memory, two windows a row
  amm_regfile_128x64 u_state (
    .clk          (clk),
    .read_enable  (read_p1),
    .read_addr    (window_p1[7:1]),
    .read_data    (row),
    .write_enable (clear_active | write_p2),
    .write_addr   (clear_active ? clear_index : window[7:1]),
    .write_data   ({2{new_state & {32{!clear_active}}}}),
    .write_mask   ({{32{clear_active | window[0]}}, {32{clear_active | !window[0]}}})
  );

  // forward the write of the op now in P2 to the op now in P1
  always_ff @(posedge clk) begin
    if (!rst_n)
      forward <= 1'b0;
    else
      forward <= write_p2 & (window == window_p1);
  end

  always_ff @(posedge clk) begin
    prev_state <= new_state[27:0];
  end

  // read state
  assign row_half = window[0] ? row[59:32] : row[27:0];
  assign state = forward ? prev_state : row_half;

  assign head = state[6:0];
  assign tail = state[13:7];
  assign queued = state[14];
  assign puts = state[22:15];
  assign atomics = state[27:23];

  assign puts_zero = puts == 8'd0;
  assign puts_full = &puts;
  assign atomics_zero = atomics == 5'd0;
  assign atomics_full = &atomics;
  assign last = head == tail;

  // A release always finds its slot at the head, because the release engine
  // keeps at most one release of a window queued or in flight and only
  // releases remove heads. The check is an assertion and not logic in the loop.
  // It is armed once a reset has been seen: before the first reset the registers
  // hold their power-up contents, and the top's gate-level simulations start the
  // slices from random or all-ones contents, in which rst_n and release_op can both
  // read 1 at the first edge. Synthesis leaves the check and its flag out.
`ifndef SYNTHESIS
  logic reset_seen = 1'b0;
  always_ff @(posedge clk) begin
    if (!rst_n)
      reset_seen <= 1'b1;
    if (reset_seen && rst_n && release_op)
      assert (queued && head == slot);
  end
`endif

  // order rules 2 to 6
  assign atomic_wait = is_atomic & (tracker_hit | !entry_ok);
  assign blocked = (is_fence & !(puts_zero & atomics_zero))
                 | (is_put & ((ordered & !puts_zero) | puts_full))
                 | (is_atomic & (atomic_wait | atomics_full));

  // rule 1 applies to requests only
  assign park = request & matched & (queued | blocked);
  assign hold = release_op & matched & blocked;
  assign remove = release_op & !(matched & blocked);
  assign send = (request & !(matched & (queued | blocked))) | remove;
  assign go = send & matched;

  // completions
  assign put_done = completion & put_completion & !puts_zero;
  assign atomic_done = completion & atomic_completion;

  // rule 4 at the head marks the window
  assign wait_flag = atomic_wait & ((park & !queued) | hold);

  // next state
  assign new_puts = (go & is_put) ? puts + 8'd1
                  : put_done      ? puts - 8'd1
                  : puts;
  assign new_atomics = (go & is_atomic) ? atomics + 5'd1
                     : atomic_done      ? atomics - 5'd1
                     : atomics;
  assign new_head = (park & !queued)  ? slot
                  : (remove & !last)  ? link
                  : head;
  assign new_tail = park ? slot : tail;
  assign new_queued = park | (queued & !(remove & last));
  assign new_state = {3'b000, wait_flag, new_atomics, new_puts, new_queued, new_tail, new_head};

  // link the parked slot behind the old tail
  assign link_write = park & queued;
  assign link_address = tail;
  assign link_data = slot;

  // register results for P3
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      p3_dispatch <= 1'b0;
      p3_cancel <= 1'b0;
      p3_park <= 1'b0;
      p3_remove <= 1'b0;
      p3_free <= 1'b0;
      p3_entry_valid <= 1'b0;
      p3_entry_set <= 1'b0;
      p3_ask <= 1'b0;
      p3_flag <= 1'b0;
      p3_wake <= 1'b0;
      p3_ignored <= 1'b0;
    end else begin
      p3_dispatch <= send;
      p3_cancel <= (request | release_op) & !send;
      p3_park <= park;
      p3_remove <= remove;
      p3_free <= (request & !park) | remove;
      p3_entry_valid <= (request | release_op) & entry_ok;
      p3_entry_set <= go & is_atomic;
      p3_ask <= ((put_done | atomic_done | probe) & queued) | (remove & !last);
      p3_flag <= wait_flag;
      p3_wake <= atomic_done;
      p3_ignored <= completion & !(put_done | atomic_done);
    end
  end

  always_ff @(posedge clk) begin
    p3_free_slot <= slot;
    p3_entry <= entry;
    p3_window <= window;
    p3_ask_slot <= release_op ? link : head;
  end

endmodule
