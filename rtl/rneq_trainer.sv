// ============================================================================
// rneq_trainer.sv: truncated gradient over a snapshot, master update
// ============================================================================

module rneq_trainer (
  input  logic              clk,
  input  logic              rst_n,
  input  logic              scan_en,
  input  logic              start,
  input  logic              clear_done,
  input  logic [7:0]        level,
  input  logic [4:0]        lrate,
  input  logic [21:0][3:0]  weights,

  // Master weights
  output logic [4:0]        master_index,
  input  logic [15:0]       master_value,
  output logic              master_write,
  output logic [4:0]        master_write_index,
  output logic [15:0]       master_write_value,
  output logic              load_request,
  input  logic              load_done,

  // Capture memory reads
  output logic              read_request,
  output logic [3:0]        read_memory,
  output logic [7:0]        read_index,
  input  logic              read_valid,
  input  logic [63:0]       read_data,

  output logic              busy,
  output logic              done
);

  // Cycles from read_request to read_valid at the capture read port
  localparam int READ_LATENCY = 6;
  localparam int ISSUE_FIRST  = 8 - READ_LATENCY;

  // ==========================================================================
  // Schedule
  // ==========================================================================

  // Work is cut into windows of eight cycles. In each window the front
  // computes e, delta and eps of one term while the back accumulates the
  // gradient of the term before it. A frame is one (index, slice) pair with
  // its six terms j = 2 to 7, and frame f = 4i + k. Frame 2047 is an empty lead
  // frame that fetches frame 0 and clears the accumulators, and frame 1024
  // is an empty tail frame whose first window holds the last back terms.
  typedef enum logic [1:0] {
    TRAIN_IDLE,
    TRAIN_RUN,
    TRAIN_UPDATE,
    TRAIN_LOAD
  } train_state_t;

  train_state_t train_state;
  logic         ring_enable;
  logic [2:0]   slot;
  logic [2:0]   cycle7;
  logic [2:0]   term;
  logic [10:0]  frame;
  logic [10:0]  next_frame;
  logic [4:0]   update_count;

  logic         run;
  logic         frame_live;
  logic         clear;

  assign run        = (train_state == TRAIN_RUN);
  assign frame_live = !frame[10];
  assign next_frame = frame + 11'd1;
  assign clear      = run && (frame == 11'h7FF) && (term == 3'd0);

  assign busy = (train_state != TRAIN_IDLE);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      train_state  <= TRAIN_IDLE;
      ring_enable  <= 1'b0;
      slot         <= 3'd0;
      cycle7       <= 3'd0;
      term         <= 3'd0;
      frame        <= 11'h7FF;
      update_count <= 5'd0;
      load_request <= 1'b0;
      done         <= 1'b0;
    end else begin
      load_request <= 1'b0;

      if (clear_done) begin
        done <= 1'b0;
      end

      // The counters move with the accumulator clock.
      if (ring_enable) begin
        slot   <= slot + 3'd1;
        cycle7 <= (cycle7 == 3'd6) ? 3'd0 : cycle7 + 3'd1;
      end

      unique case (train_state)
        TRAIN_IDLE: begin
          if (start) begin
            train_state <= TRAIN_RUN;
            ring_enable <= 1'b1;
            slot        <= 3'd0;
            cycle7      <= 3'd0;
            term        <= 3'd0;
            frame       <= 11'h7FF;
          end
        end

        TRAIN_RUN: begin
          if (slot == 3'd7) begin
            if (frame == 11'd1024) begin
              train_state  <= TRAIN_UPDATE;
              update_count <= 5'd0;
            end else if (term == 3'd5) begin
              term  <= 3'd0;
              frame <= next_frame;
            end else begin
              term <= term + 3'd1;
            end
          end
        end

        TRAIN_UPDATE: begin
          update_count <= update_count + 5'd1;
          if (update_count == 5'd25) begin
            train_state  <= TRAIN_LOAD;
            ring_enable  <= 1'b0;
            load_request <= 1'b1;
          end
        end

        TRAIN_LOAD: begin
          if (load_done) begin
            train_state <= TRAIN_IDLE;
            done        <= 1'b1;
          end
        end

        default: begin
          train_state <= TRAIN_IDLE;
        end
      endcase
    end
  end

  // ==========================================================================
  // Memory reads
  // ==========================================================================

  // The next frame is fetched during the window of term j = 6, so that its
  // words arrive in the window of term j = 7, after the front has taken its
  // last inputs from the frame buffer.
  logic [1:0] fetch_slice;
  logic [7:0] fetch_index;
  logic [2:0] fetch_word;
  logic       fetching;

  assign fetch_slice = next_frame[1:0];
  assign fetch_index = next_frame[9:2];
  assign fetch_word  = slot - 3'(ISSUE_FIRST);
  assign fetching    = run && (term == 3'd4) && !next_frame[10] &&
                       (slot >= 3'(ISSUE_FIRST)) && (slot < 3'(ISSUE_FIRST + 5));

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      read_request <= 1'b0;
    end else begin
      read_request <= fetching;
    end
  end

  // Words 0 to 4: states A, states B, decisions, low and high sample words.
  // Slice k needs samples 8k+1 to 8k+8, which start in memory 0, 0, 1, 2
  // and end in memory 0, 1, 2 and sample 0 of the next index. Slice 0 has
  // them all in its low word, and its fifth read only keeps the count.
  always_ff @(posedge clk) begin
    read_index <= fetch_index;
    unique case (fetch_word)
      3'd0: read_memory <= {3'(fetch_slice + 3'd2), 1'b0};
      3'd1: read_memory <= {3'(fetch_slice + 3'd2), 1'b1};
      3'd2: read_memory <= 4'd3;
      3'd3: read_memory <= (fetch_slice == 2'd0) ? 4'd0 : {2'd0, fetch_slice - 2'd1};
      default: begin
        read_memory <= (fetch_slice == 2'd3) ? 4'd0 : {2'd0, fetch_slice};
        if (fetch_slice == 2'd3) begin
          read_index <= fetch_index + 8'd1;
        end
      end
    endcase
  end

  // ==========================================================================
  // Frame buffer
  // ==========================================================================

  logic [7:0][1:0][3:0] frame_state01;
  logic [7:0][3:0]      frame_state2;
  logic [7:0][2:0]      frame_clamp;
  logic [5:0][1:0]      frame_decision;
  logic [47:0]          sample_bits;
  logic [7:0][5:0]      frame_sample;
  logic [2:0]           arrival;
  logic                 state_a_clk;
  logic                 state_b_clk;

  assign frame_sample = sample_bits;

  always_ff @(posedge clk) begin
    if (!rst_n || !run) begin
      arrival <= 3'd0;
    end else if (read_valid) begin
      arrival <= (arrival == 3'd4) ? 3'd0 : arrival + 3'd1;
    end
  end

  // State words
  rneq_clock_gate u_state_a_gate (
    .clk         (clk),
    .enable      (read_valid && arrival == 3'd0),
    .test_enable (scan_en),
    .gated_clk   (state_a_clk)
  );

  rneq_clock_gate u_state_b_gate (
    .clk         (clk),
    .enable      (read_valid && arrival == 3'd1),
    .test_enable (scan_en),
    .gated_clk   (state_b_clk)
  );

  always_ff @(posedge state_a_clk) begin
    frame_state01 <= read_data;
  end

  always_ff @(posedge state_b_clk) begin
    {frame_clamp, frame_state2} <= read_data[55:0];
  end

  // Decisions and samples
  always_ff @(posedge clk) begin
    if (read_valid) begin
      unique case (arrival)
        3'd2: frame_decision <= read_data[16*fetch_slice+4+:12];
        3'd3: begin
          unique case (fetch_slice)
            2'd0: sample_bits <= read_data[53:6];
            2'd1: sample_bits <= {sample_bits[47:10], read_data[63:54]};
            2'd2: sample_bits <= {sample_bits[47:26], read_data[63:38]};
            default: sample_bits <= {sample_bits[47:42], read_data[63:22]};
          endcase
        end
        3'd4: begin
          unique case (fetch_slice)
            2'd0: sample_bits <= sample_bits;
            2'd1: sample_bits <= {read_data[37:0], sample_bits[9:0]};
            2'd2: sample_bits <= {read_data[21:0], sample_bits[25:0]};
            default: sample_bits <= {read_data[5:0], sample_bits[41:0]};
          endcase
        end
        default: ;
      endcase
    end
  end

  // ==========================================================================
  // Front: error, delta and eps of one term
  // ==========================================================================

  // Weights of the active set
  logic signed [2:0][3:0]      wo;
  logic signed [3:0]           bo;
  logic signed [2:0][2:0][3:0] wh;

  always_comb begin
    for (int u = 0; u < 3; u++) begin
      wo[u] = weights[18+u];
      for (int m = 0; m < 3; m++) begin
        wh[u][m] = weights[6*u+2+m];
      end
    end
    bo = weights[21];
  end

  // Term inputs, taken from the frame buffer at slot 0
  logic                  front_valid;
  logic [2:0][3:0]       front_h;
  logic [2:0][3:0]       front_h1;
  logic [2:0][3:0]       front_h2;
  logic [2:0]            front_c;
  logic [2:0]            front_c1;
  logic [1:0]            front_d;
  logic [2:0][5:0]       front_x;
  logic [2:0]            step;

  assign step = term + 3'd2;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      front_valid <= 1'b0;
    end else if (run && slot == 3'd0) begin
      front_valid <= frame_live && !(frame[9:0] == 10'h3FF && term == 3'd5);
    end
  end

  logic       front_clk;
  logic [1:0] decision;

  always_comb begin
    decision = 2'd0;
    for (int j = 0; j < 6; j++) begin
      if (term == 3'(j)) begin
        decision = frame_decision[j];
      end
    end
  end

  rneq_clock_gate u_front_gate (
    .clk         (clk),
    .enable      (run && slot == 3'd0),
    .test_enable (scan_en),
    .gated_clk   (front_clk)
  );

  always_ff @(posedge front_clk) begin
    front_h  <= {frame_state2[step], frame_state01[step]};
    front_h1 <= {frame_state2[step-3'd1], frame_state01[step-3'd1]};
    front_h2 <= {frame_state2[term], frame_state01[term]};
    front_c  <= frame_clamp[step];
    front_c1 <= frame_clamp[step-3'd1];
    front_d  <= {decision[1], ^decision};
    front_x  <= {frame_sample[step], frame_sample[step-3'd1], frame_sample[term]};
  end

  // Three shared multipliers: wo*h at slot 1, e*wo at slot 3, and
  // delta*wh for eps[0], eps[1], eps[2] at slots 4, 5 and 6
  logic signed [2:0][14:0] front_a;
  logic signed [2:0][3:0]  front_b;
  logic signed [2:0][18:0] front_product;
  logic signed [18:0]      front_sum;

  logic signed [10:0]      soft_value;
  logic signed [10:0]      target;
  logic signed [11:0]      error;
  logic signed [2:0][14:0] delta_next;
  logic signed [2:0][18:0] eps_next;

  always_comb begin
    for (int v = 0; v < 3; v++) begin
      unique case (slot)
        3'd1: begin
          front_a[v] = {11'd0, front_h[v]};
          front_b[v] = wo[v];
        end
        3'd3: begin
          front_a[v] = {{3{error[11]}}, error};
          front_b[v] = wo[v];
        end
        3'd4: begin
          front_a[v] = delta_next[v];
          front_b[v] = wh[v][0];
        end
        3'd5: begin
          front_a[v] = delta_next[v];
          front_b[v] = wh[v][1];
        end
        default: begin
          front_a[v] = delta_next[v];
          front_b[v] = wh[v][2];
        end
      endcase
    end
  end

  // The operands widen to the product by sign extension.
  /* verilator lint_off WIDTHEXPAND */
  always_comb begin
    for (int v = 0; v < 3; v++) begin
      front_product[v] = $signed(front_a[v]) * $signed(front_b[v]);
    end
  end
  /* verilator lint_on WIDTHEXPAND */

  assign front_sum = front_product[0] + front_product[1] + front_product[2];

  // Target level (2d - 3) * LEVEL
  logic [9:0] target_size;

  assign target_size = (front_d[1] == front_d[0]) ? ({2'd0, level} + {1'd0, level, 1'b0}) : {2'd0, level};

  always_ff @(posedge clk) begin
    if (run && slot == 3'd1) begin
      soft_value <= front_sum[10:0] + {{3{bo[3]}}, bo, 4'd0};
      target     <= front_d[1] ? $signed({1'b0, target_size}) : -$signed({1'b0, target_size});
    end
    if (run && slot == 3'd2) begin
      error <= {soft_value[10], soft_value} - {target[10], target};
    end
  end

  logic delta_clk;

  rneq_clock_gate u_delta_gate (
    .clk         (clk),
    .enable      (run && slot == 3'd3),
    .test_enable (scan_en),
    .gated_clk   (delta_clk)
  );

  always_ff @(posedge delta_clk) begin
    for (int v = 0; v < 3; v++) begin
      delta_next[v] <= front_c[v] ? 15'd0 : front_product[v][14:0];
    end
  end

  for (genvar v = 0; v < 3; v++) begin : g_eps
    logic        eps_clk;
    logic [18:0] eps_value;

    rneq_clock_gate u_eps_gate (
      .clk         (clk),
      .enable      (run && slot == 3'(v + 4)),
      .test_enable (scan_en),
      .gated_clk   (eps_clk)
    );

    always_ff @(posedge eps_clk) begin
      eps_value <= front_c1[v] ? 19'd0 : front_sum;
    end

    assign eps_next[v] = eps_value;
  end

  // ==========================================================================
  // Back: gradient accumulation
  // ==========================================================================

  logic                    back_valid;
  logic signed [11:0]      back_error;
  logic signed [2:0][14:0] back_delta;
  logic signed [2:0][18:0] back_eps;
  logic [2:0][5:0]         back_x;
  logic [2:0][3:0]         back_h;
  logic [2:0][3:0]         back_h1;
  logic [2:0][3:0]         back_h2;

  always_ff @(posedge clk) begin
    if (!rst_n || (train_state == TRAIN_IDLE)) begin
      back_valid <= 1'b0;
    end else if (run && slot == 3'd7) begin
      back_valid <= front_valid;
    end
  end

  logic back_clk;

  rneq_clock_gate u_back_gate (
    .clk         (clk),
    .enable      (run && slot == 3'd7),
    .test_enable (scan_en),
    .gated_clk   (back_clk)
  );

  always_ff @(posedge back_clk) begin
    back_error <= error;
    back_delta <= delta_next;
    back_eps   <= eps_next;
    back_x     <= front_x;
    back_h     <= front_h;
    back_h1    <= front_h1;
    back_h2    <= front_h2;
  end

  // Unit u owns wx0[u], wx1[u], wh[u][0..2], b[u] and wo[u] (operations 0
  // to 6), and unit 0 also bo (operation 7). Unit 0 runs its eight
  // operations in slot order. Units 1 and 2 have seven accumulators and
  // follow a count modulo 7, so slot 7 repeats the operation of slot 0 and
  // is left empty.
  logic [2:0][2:0]         operation;
  logic [2:0]              operation_valid;
  logic signed [2:0][23:0] increment;

  assign operation[0]       = slot;
  assign operation[1]       = cycle7;
  assign operation[2]       = cycle7;
  assign operation_valid[0] = back_valid;
  assign operation_valid[1] = back_valid && (slot != 3'd7);
  assign operation_valid[2] = back_valid && (slot != 3'd7);

  for (genvar u = 0; u < 3; u++) begin : g_unit
    logic signed [14:0] first_factor;
    logic signed [18:0] second_factor;
    logic signed [5:0]  first_input;
    logic signed [5:0]  second_input;
    logic signed [23:0] sum;

    always_comb begin
      first_factor  = back_delta[u];
      second_factor = back_eps[u];
      unique case (operation[u])
        3'd0: begin
          first_input  = back_x[1];
          second_input = back_x[0];
        end
        3'd1: begin
          first_input  = back_x[2];
          second_input = back_x[1];
        end
        3'd2: begin
          first_input  = {2'd0, back_h1[0]};
          second_input = {2'd0, back_h2[0]};
        end
        3'd3: begin
          first_input  = {2'd0, back_h1[1]};
          second_input = {2'd0, back_h2[1]};
        end
        3'd4: begin
          first_input  = {2'd0, back_h1[2]};
          second_input = {2'd0, back_h2[2]};
        end
        3'd5: begin
          first_input  = 6'sd16;
          second_input = 6'sd16;
        end
        3'd6: begin
          first_factor  = {{3{back_error[11]}}, back_error};
          second_factor = 19'sd0;
          first_input   = {2'd0, back_h[u]};
          second_input  = 6'sd0;
        end
        default: begin
          first_factor  = {{3{back_error[11]}}, back_error};
          second_factor = 19'sd0;
          first_input   = 6'sd16;
          second_input  = 6'sd0;
        end
      endcase
    end

    /* verilator lint_off WIDTHEXPAND */
    assign sum = first_factor * first_input + second_factor * second_input;
    /* verilator lint_on WIDTHEXPAND */

    always_ff @(posedge clk) begin
      if (operation_valid[u]) begin
        increment[u] <= sum;
      end else begin
        increment[u] <= 24'sd0;
      end
    end
  end

  // --------------------------------------------------------------------------
  // Accumulator rings
  // --------------------------------------------------------------------------

  // Each ring turns by one every cycle while training runs, and its head
  // takes the increment of the previous cycle. No accumulator needs a
  // multiplexer, and the update later reads them at the head in turn.
  logic ring_clk;

  rneq_clock_gate u_ring_gate (
    .clk         (clk),
    .enable      (ring_enable),
    .test_enable (scan_en),
    .gated_clk   (ring_clk)
  );

  logic signed [7:0][39:0] ring0;
  logic signed [6:0][39:0] ring1;
  logic signed [6:0][39:0] ring2;
  logic signed [2:0][39:0] head;

  assign head[0] = ring0[0];
  assign head[1] = ring1[0];
  assign head[2] = ring2[0];

  // Odd ring positions hold the complement. The kit has only flops with an
  // inverting output, so the stages then join without inverters.
  always_ff @(posedge ring_clk) begin
    for (int i = 0; i < 7; i++) begin
      ring0[i] <= ~ring0[i+1];
    end
    for (int i = 0; i < 6; i++) begin
      ring1[i] <= ~ring1[i+1];
      ring2[i] <= ~ring2[i+1];
    end
    if (clear) begin
      ring0[7] <= '1;
      ring1[6] <= '0;
      ring2[6] <= '0;
    end else begin
      ring0[7] <= ~(ring0[0] + {{16{increment[0][23]}}, increment[0]});
      ring1[6] <= ring1[0] + {{16{increment[1][23]}}, increment[1]};
      ring2[6] <= ring2[0] + {{16{increment[2][23]}}, increment[2]};
    end
  end

  // ==========================================================================
  // Update of the master weights
  // ==========================================================================

  // Update cycles 1 to 8 read unit 0, 9 to 15 unit 1 and 16 to 22 unit 2.
  // The head holds the accumulator of the operation issued one cycle
  // before, so its number is one behind the counters.
  logic [1:0]         update_unit;
  logic [2:0]         head_operation;
  logic [4:0]         head_weight;
  logic               update_read;

  assign update_read = (train_state == TRAIN_UPDATE) && (update_count >= 5'd1) && (update_count <= 5'd22);
  assign update_unit = (update_count <= 5'd8) ? 2'd0 : (update_count <= 5'd15) ? 2'd1 : 2'd2;

  always_comb begin
    if (update_unit == 2'd0) begin
      head_operation = slot - 3'd1;
    end else begin
      head_operation = (cycle7 == 3'd0) ? 3'd6 : cycle7 - 3'd1;
    end
    if (head_operation == 3'd7) begin
      head_weight = 5'd21;
    end else if (head_operation == 3'd6) begin
      head_weight = 5'd18 + {3'd0, update_unit};
    end else begin
      head_weight = 5'd6 * {3'd0, update_unit} + {2'd0, head_operation};
    end
  end

  // Shift and read the master weight, then subtract and saturate. A step
  // beyond 18 bits saturates the result whatever the master weight, so it
  // is clipped there first.
  logic signed [39:0] shifted;
  logic signed [17:0] step_clipped;
  logic               fetch_valid;
  logic signed [17:0] fetched_step;
  logic signed [15:0] fetched_master;
  logic [4:0]         fetched_index;
  logic signed [18:0] difference;

  logic signed [39:0] update_head;

  assign update_head  = (update_unit == 2'd0) ? head[0] : (update_unit == 2'd1) ? head[1] : head[2];
  assign master_index = head_weight;
  assign shifted      = update_head >>> lrate;

  always_comb begin
    if (shifted > 40'sd131071) begin
      step_clipped = 18'sd131071;
    end else if (shifted < -40'sd131072) begin
      step_clipped = -18'sd131072;
    end else begin
      step_clipped = shifted[17:0];
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      fetch_valid  <= 1'b0;
      master_write <= 1'b0;
    end else begin
      fetch_valid  <= update_read;
      master_write <= fetch_valid;
    end
  end

  always_ff @(posedge clk) begin
    fetched_step   <= step_clipped;
    fetched_master <= master_value;
    fetched_index  <= head_weight;
  end

  assign difference = {{3{fetched_master[15]}}, fetched_master} - {fetched_step[17], fetched_step};

  always_ff @(posedge clk) begin
    master_write_index <= fetched_index;
    if (difference > 19'sd32767) begin
      master_write_value <= 16'h7FFF;
    end else if (difference < -19'sd32768) begin
      master_write_value <= 16'h8000;
    end else begin
      master_write_value <= difference[15:0];
    end
  end

endmodule
