// Dispatch crossbar

module amm_dispatch_xbar (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         out_enable,
  input  logic         scan_en,

  // slices
  input  logic [7:0]   dsp_valid,
  input  logic [127:0] dsp_data [8],
  output logic [7:0]   dsp_credit,

  // dispatch channels
  output logic [3:0]   dispatch_valid,
  output logic [127:0] dispatch_data [4],
  input  logic [3:0]   dispatch_ready
);

  logic [127:0] head [8];
  logic [7:0]   pop;
  logic [7:0]   planned_pop;
  logic [7:0]   nonempty_next;
  logic [7:0]   backlog_next;
  logic [7:0]   single_next;
  logic [3:0]   stalled;
  logic [7:0]   stalled_slice;
  logic [7:0]   open_next;
  logic [7:0]   open_backlog;

  logic [7:0]   start_above;
  logic [7:0]   start_above_next;
  logic [3:0]   backlog_total;
  logic [3:0]   rank [8];
  logic [7:0]   rank_select [4];
  logic [1:0]   ready_count;
  logic [1:0]   channel_rank [4];
  logic [7:0]   candidate_next [4];
  logic [7:0]   candidate [4];

  logic [7:0]   owner [4];
  logic [3:0]   go;

  // Landing buffers
  for (genvar slice = 0; slice < 8; slice++) begin : gen_landing
    logic [1:0]   write_pointer;
    logic [3:0]   read_select;
    logic [3:0]   entry_valid;
    logic [3:0]   entry_write;
    logic [3:0]   planned_valid;
    logic [3:0]   entry_clk;
    logic [127:0] entry_data [4];

    for (genvar entry = 0; entry < 4; entry++) begin : gen_entry
      logic [127:0] stored;

      assign entry_write[entry] = dsp_valid[slice] & (write_pointer == 2'(entry));

      amm_clock_gate u_entry_gate (
        .clk         (clk),
        .enable      (entry_write[entry]),
        .test_enable (scan_en),
        .gated_clk   (entry_clk[entry])
      );

      always_ff @(posedge entry_clk[entry]) begin
        stored <= dsp_data[slice];
      end

      assign entry_data[entry] = stored;
    end

    always_ff @(posedge clk) begin
      if (!rst_n) begin
        write_pointer <= 2'd0;
        read_select <= 4'b0001;
        entry_valid <= 4'd0;
        dsp_credit[slice] <= 1'b0;
      end else begin
        write_pointer <= write_pointer + {1'b0, dsp_valid[slice]};
        if (pop[slice])
          read_select <= {read_select[2:0], read_select[3]};
        entry_valid <= (entry_valid & ~(read_select & {4{pop[slice]}})) | entry_write;
        dsp_credit[slice] <= pop[slice];
      end
    end

    always_comb begin
      head[slice] = '0;
      for (int entry = 0; entry < 4; entry++) begin
        if (read_select[entry])
          head[slice] = head[slice] | entry_data[entry];
      end
    end

    // Plan the next cycle as if every candidate of this cycle leaves. A candidate that stays
    // only makes its slice wait a cycle, and a planned slice always holds a word.
    assign planned_valid = (entry_valid & ~(read_select & {4{planned_pop[slice]}})) | entry_write;
    assign nonempty_next[slice] = |planned_valid;

    // Serve first a slice that will hold two words or whose head is passed over now
    assign backlog_next[slice] = (planned_valid[0] & (|planned_valid[3:1]))
                               | (planned_valid[1] & (|planned_valid[3:2]))
                               | (planned_valid[2] & planned_valid[3])
                               | ((|entry_valid) & !planned_pop[slice]);
  end

  // Add two counts held as thermometers saturating at four (bit k set when the count exceeds k)
  function automatic logic [3:0] add_counts(logic [3:0] first, logic [3:0] second);
    logic [4:0] first_at_least;
    logic [4:0] second_at_least;
    logic [3:0] sum;
    first_at_least = {first, 1'b1};
    second_at_least = {second, 1'b1};
    for (int k = 0; k < 4; k++) begin
      sum[k] = 1'b0;
      for (int i = 0; i <= k + 1; i++) begin
        sum[k] = sum[k] | (first_at_least[i] & second_at_least[k + 1 - i]);
      end
    end
    return sum;
  endfunction

  function automatic logic [3:0] count_ones(logic [7:0] bits);
    logic [3:0] pair [4];
    logic [3:0] quad [2];
    for (int i = 0; i < 4; i++) begin
      pair[i] = add_counts({3'd0, bits[2 * i]}, {3'd0, bits[2 * i + 1]});
    end
    quad[0] = add_counts(pair[0], pair[1]);
    quad[1] = add_counts(pair[2], pair[3]);
    return add_counts(quad[0], quad[1]);
  endfunction

  // Rotate the first slice every cycle, held as a mask of the slices at or above it
  assign start_above_next = (start_above[7:6] == 2'b10) ? 8'hFF : {start_above[6:0], 1'b0};

  always_ff @(posedge clk) begin
    if (!rst_n)
      start_above <= 8'hFF;
    else
      start_above <= start_above_next;
  end

  // Leave a slice out of the ranking while its word waits on a stalled channel, since its next word cannot load
  // then. Take the stall from the cycle before, because the ready inputs arrive 500 ps into the cycle and the
  // ranking is too deep to follow them. A stall is therefore seen one cycle late at its start and at its end.
  for (genvar channel = 0; channel < 4; channel++) begin : gen_stalled
    always_ff @(posedge clk) begin
      if (!rst_n)
        stalled[channel] <= 1'b0;
      else
        stalled[channel] <= dispatch_valid[channel] & !dispatch_ready[channel];
    end
  end

  always_comb begin
    stalled_slice = 8'd0;
    for (int channel = 0; channel < 4; channel++) begin
      stalled_slice = stalled_slice | (owner[channel] & {8{dispatch_valid[channel] & stalled[channel]}});
    end
  end

  assign open_next = nonempty_next & ~stalled_slice;
  assign open_backlog = backlog_next & ~stalled_slice;

  // Rank each open slice by the open slices ahead of it, backlogged ones first, and keep ranks 0 to 3
  assign single_next = open_next & ~open_backlog;
  assign backlog_total = count_ones(open_backlog);

  always_comb begin
    for (int slice = 0; slice < 8; slice++) begin
      logic [7:0] ahead;
      for (int other = 0; other < 8; other++) begin
        if (other < slice)
          ahead[other] = !start_above_next[slice] | start_above_next[other];
        else
          ahead[other] = !start_above_next[slice] & start_above_next[other];
      end
      if (open_backlog[slice])
        rank[slice] = count_ones(open_backlog & ahead);
      else
        rank[slice] = add_counts(backlog_total, count_ones(single_next & ahead));
    end
    for (int k = 0; k < 4; k++) begin
      for (int slice = 0; slice < 8; slice++) begin
        if (k == 0)
          rank_select[k][slice] = open_next[slice] & !rank[slice][0];
        else
          rank_select[k][slice] = open_next[slice] & rank[slice][k - 1] & !rank[slice][k];
      end
    end
  end

  // Give the first candidates to the channels that are ready now
  always_comb begin
    ready_count = {1'b0, dispatch_ready[0]} + {1'b0, dispatch_ready[1]} + {1'b0, dispatch_ready[2]} + {1'b0, dispatch_ready[3]};
    for (int channel = 0; channel < 4; channel++) begin
      channel_rank[channel] = 2'd0;
      for (int other = 0; other < channel; other++) begin
        if (dispatch_ready[other] == dispatch_ready[channel])
          channel_rank[channel] = channel_rank[channel] + 2'd1;
      end
      if (!dispatch_ready[channel])
        channel_rank[channel] = channel_rank[channel] + ready_count;
      candidate_next[channel] = rank_select[channel_rank[channel]];
    end
  end

  for (genvar channel = 0; channel < 4; channel++) begin : gen_candidate
    always_ff @(posedge clk) begin
      if (!rst_n)
        candidate[channel] <= 8'd0;
      else
        candidate[channel] <= candidate_next[channel];
    end
  end

  always_comb begin
    planned_pop = 8'd0;
    for (int channel = 0; channel < 4; channel++) begin
      planned_pop = planned_pop | candidate[channel];
    end
  end

  // Output registers
  for (genvar channel = 0; channel < 4; channel++) begin : gen_channel
    logic         valid_q;
    logic         enable_q;
    logic [3:0]   previous_busy;
    logic         previous_clear;
    logic         load_clk;
    logic [127:0] load_data;
    logic [127:0] output_data;

    // Hold a slice's next word until its previous one has left, so that one slice's words never pass each other.
    // Load only a channel whose ready is high, so that a stalled channel captures no further slice.
    for (genvar other = 0; other < 4; other++) begin : gen_previous
      assign previous_busy[other] = dispatch_valid[other] & (|(owner[other] & candidate[channel]));
    end

    assign previous_clear = !(|(previous_busy & ~dispatch_ready));
    assign go[channel] = (|candidate[channel]) & dispatch_ready[channel] & previous_clear;

    always_ff @(posedge clk) begin
      if (!rst_n)
        valid_q <= 1'b0;
      else
        valid_q <= go[channel] | (valid_q & !(dispatch_valid[channel] & dispatch_ready[channel]));
    end

    // Gate with a register beside the port that copies the synchronized reset, so that the valid falls in the
    // cycle in which the registers reset and no long wire ends at the port
    always_ff @(posedge clk) begin
      enable_q <= out_enable;
    end

    assign dispatch_valid[channel] = valid_q & enable_q;

    always_ff @(posedge clk) begin
      if (go[channel])
        owner[channel] <= candidate[channel];
    end

    always_comb begin
      load_data = '0;
      for (int slice = 0; slice < 8; slice++) begin
        if (candidate[channel][slice])
          load_data = load_data | head[slice];
      end
    end

    amm_clock_gate u_load_gate (
      .clk         (clk),
      .enable      (go[channel]),
      .test_enable (scan_en),
      .gated_clk   (load_clk)
    );

    always_ff @(posedge load_clk) begin
      output_data <= load_data;
    end

    assign dispatch_data[channel] = output_data;
  end

  always_comb begin
    pop = 8'd0;
    for (int channel = 0; channel < 4; channel++) begin
      if (go[channel])
        pop = pop | candidate[channel];
    end
  end

endmodule
