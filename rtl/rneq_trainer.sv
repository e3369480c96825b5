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
  input  logic [2:0]        scale,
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
          if (update_count == 5'd28) begin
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

  // Decisions and samples. The slice number is held in a register here,
  // because the sum behind fetch_slice is too slow for these multiplexers.
  logic [1:0] arrival_slice;

  always_ff @(posedge clk) begin
    arrival_slice <= fetch_slice;
  end

  always_ff @(posedge clk) begin
    if (read_valid) begin
      unique case (arrival)
        3'd2: frame_decision <= read_data[16*arrival_slice+4+:12];
        3'd3: begin
          unique case (arrival_slice)
            2'd0: sample_bits <= read_data[53:6];
            2'd1: sample_bits <= {sample_bits[47:10], read_data[63:54]};
            2'd2: sample_bits <= {sample_bits[47:26], read_data[63:38]};
            default: sample_bits <= {sample_bits[47:42], read_data[63:22]};
          endcase
        end
        3'd4: begin
          unique case (arrival_slice)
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
  // Arithmetic helpers
  // ==========================================================================

  // Products are sums of radix-4 Booth rows in carry-save form. A row holds
  // its sign bit inverted, and the offset row of each sum takes back the 2^n
  // that this adds. The +1 of a negated row sits in a free low bit of the
  // next row, or in the offset row for the last digit.

  // Digit {negative, two, one} of the bits {b(2i+1), b(2i), b(2i-1)}
  function automatic logic [2:0] booth_digit(input logic [2:0] bits);
    logic one;
    logic two;
    one = bits[1] ^ bits[0];
    two = (bits[2] & !bits[1] & !bits[0]) | (!bits[2] & bits[1] & bits[0]);
    return {bits[2], two, one};
  endfunction

  function automatic logic [5:0] state_partial(input logic [3:0] value, input logic [2:0] digit);
    logic [5:0] chosen;
    logic [5:0] flipped;
    chosen  = ({6{digit[0]}} & {2'b00, value}) | ({6{digit[1]}} & {1'b0, value, 1'b0});
    flipped = chosen ^ {6{digit[2]}};
    return {~flipped[5], flipped[4:0]};
  endfunction

  function automatic logic [12:0] error_partial(input logic [11:0] value, input logic [2:0] digit);
    logic [12:0] chosen;
    logic [12:0] flipped;
    chosen  = ({13{digit[0]}} & {value[11], value}) | ({13{digit[1]}} & {value, 1'b0});
    flipped = chosen ^ {13{digit[2]}};
    return {~flipped[12], flipped[11:0]};
  endfunction

  function automatic logic [15:0] delta_partial(input logic [14:0] value, input logic [2:0] digit);
    logic [15:0] chosen;
    logic [15:0] flipped;
    chosen  = ({16{digit[0]}} & {value[14], value}) | ({16{digit[1]}} & {value, 1'b0});
    flipped = chosen ^ {16{digit[2]}};
    return {~flipped[15], flipped[14:0]};
  endfunction

  function automatic logic [19:0] eps_partial(input logic [18:0] value, input logic [2:0] digit);
    logic [19:0] chosen;
    logic [19:0] flipped;
    chosen  = ({20{digit[0]}} & {value[18], value}) | ({20{digit[1]}} & {value, 1'b0});
    flipped = chosen ^ {20{digit[2]}};
    return {~flipped[19], flipped[18:0]};
  endfunction

  // Carry-select sum in blocks of five bits, also used for narrower words.
  // A plain + here is built by synthesis as a ripple chain that misses the
  // clock.
  function automatic logic [20:0] select_sum(input logic [19:0] a, input logic [19:0] b, input logic carry_in);
    logic [5:0]  block;
    logic [5:0]  block_zero;
    logic [5:0]  block_one;
    logic        carry;
    logic [20:0] total;
    block      = {1'b0, a[4:0]} + {1'b0, b[4:0]} + {5'd0, carry_in};
    total[4:0] = block[4:0];
    carry      = block[5];
    for (int i = 1; i < 4; i++) begin
      block_zero      = {1'b0, a[5*i+:5]} + {1'b0, b[5*i+:5]};
      block_one       = {1'b0, a[5*i+:5]} + {1'b0, b[5*i+:5]} + 6'd1;
      total[5*i+:5]   = carry ? block_one[4:0] : block_zero[4:0];
      carry           = carry ? block_one[5] : block_zero[5];
    end
    total[20] = carry;
    return total;
  endfunction

  // Offsets: minus the inverted sign weights of the rows, modulo the width
  localparam logic [11:0] SOFT_OFFSET  = 12'hDA0;
  localparam logic [14:0] DELTA_OFFSET = 15'h3000;
  localparam logic [18:0] EPS_OFFSET   = 19'h08000;

  // The back products are summed exactly, without wrapping, and this bias
  // brings their inverted sign weights up to 2^25. Their sum is then never
  // negative, and the accumulators take the 2^25 back from bit 20 up.
  localparam logic [25:0] PRODUCT_BIAS = 26'h14D8000;
  localparam logic [7:0]  BIAS_HIGH    = 8'd32;

  // ==========================================================================
  // Front: error, delta and eps of one term
  // ==========================================================================

  // Weights of the active set, which is steady while training runs. The
  // output weights are held as Booth digits, one copy for the y rows and one
  // for the delta rows, to keep the weight bus off the long paths. The delta
  // copy is taken with each term and is zero where c[u](t) clamps.
  logic [2:0][2:0][3:0] wh;
  logic [2:0][1:0][2:0] soft_digit;
  logic [2:0][1:0][2:0] delta_digit;
  logic [3:0]           bo;

  always_comb begin
    for (int u = 0; u < 3; u++) begin
      for (int m = 0; m < 3; m++) begin
        wh[u][m] = weights[6*u+2+m];
      end
    end
  end

  always_ff @(posedge clk) begin
    for (int v = 0; v < 3; v++) begin
      soft_digit[v][0] <= booth_digit({weights[18+v][1:0], 1'b0});
      soft_digit[v][1] <= booth_digit(weights[18+v][3:1]);
    end
    bo <= weights[21];
  end

  // Term inputs, taken from the frame buffer at slot 0
  logic                  front_valid;
  logic [2:0][3:0]       front_h;
  logic [2:0][3:0]       front_h1;
  logic [2:0][3:0]       front_h2;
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
    for (int v = 0; v < 3; v++) begin
      delta_digit[v][0] <= frame_clamp[step][v] ? 3'd0 : booth_digit({weights[18+v][1:0], 1'b0});
      delta_digit[v][1] <= frame_clamp[step][v] ? 3'd0 : booth_digit(weights[18+v][3:1]);
    end
    front_h  <= {frame_state2[step], frame_state01[step]};
    front_h1 <= {frame_state2[step-3'd1], frame_state01[step-3'd1]};
    front_h2 <= {frame_state2[term], frame_state01[term]};
    front_c1 <= frame_clamp[step-3'd1];
    front_d  <= {decision[1], ^decision};
    front_x  <= {frame_sample[step], frame_sample[step-3'd1], frame_sample[term]};
  end

  // --------------------------------------------------------------------------
  // Slot 1: rows of y - r
  // --------------------------------------------------------------------------

  // Rows of wo*h and 16*bo, and the target (2d - 3) * LEVEL as the rows of
  // LEVEL and 2*LEVEL, negated for d >= 2. The +1 of both negations sits at
  // bit 1 of the 16*bo row.
  logic [11:0] soft_row [10];
  logic [1:0]  soft_negatives;
  logic        target_negative;
  logic [11:0] target_single;
  logic [11:0] target_double;

  assign soft_negatives  = {1'b0, soft_digit[0][1][2]} + {1'b0, soft_digit[1][1][2]} + {1'b0, soft_digit[2][1][2]};
  assign target_negative = front_d[1];
  assign target_single   = {4'd0, level};
  assign target_double   = (front_d[1] == front_d[0]) ? {3'd0, level, 1'b0} : 12'd0;

  for (genvar v = 0; v < 3; v++) begin : g_soft_row
    assign soft_row[2*v]   = {6'd0, state_partial(front_h[v], soft_digit[v][0])};
    assign soft_row[2*v+1] = {4'd0, state_partial(front_h[v], soft_digit[v][1]), 1'b0, soft_digit[v][0][2]};
  end

  assign soft_row[6] = {4'd0, ~bo[3], bo[2:0], 2'd0, target_negative, 1'b0};
  assign soft_row[7] = SOFT_OFFSET | {8'd0, soft_negatives, 2'd0};
  assign soft_row[8] = target_single ^ {12{target_negative}};
  assign soft_row[9] = target_double ^ {12{target_negative}};

  // Ten rows to two
  logic [11:0] soft_sum_1a;
  logic [11:0] soft_carry_1a;
  logic [11:0] soft_sum_1b;
  logic [11:0] soft_carry_1b;
  logic [11:0] soft_sum_1c;
  logic [11:0] soft_carry_1c;
  logic [11:0] soft_sum_2a;
  logic [11:0] soft_carry_2a;
  logic [11:0] soft_sum_2b;
  logic [11:0] soft_carry_2b;
  logic [11:0] soft_sum_3;
  logic [11:0] soft_carry_3;
  logic [11:0] soft_sum_4;
  logic [11:0] soft_carry_4;
  logic [11:0] soft_sum_5;
  logic [11:1] soft_carry_5;

  assign soft_sum_1a   = soft_row[0] ^ soft_row[1] ^ soft_row[2];
  assign soft_carry_1a = ((soft_row[0] & soft_row[1]) | (soft_row[0] & soft_row[2]) | (soft_row[1] & soft_row[2])) << 1;
  assign soft_sum_1b   = soft_row[3] ^ soft_row[4] ^ soft_row[5];
  assign soft_carry_1b = ((soft_row[3] & soft_row[4]) | (soft_row[3] & soft_row[5]) | (soft_row[4] & soft_row[5])) << 1;
  assign soft_sum_1c   = soft_row[6] ^ soft_row[7] ^ soft_row[8];
  assign soft_carry_1c = ((soft_row[6] & soft_row[7]) | (soft_row[6] & soft_row[8]) | (soft_row[7] & soft_row[8])) << 1;

  assign soft_sum_2a   = soft_sum_1a ^ soft_carry_1a ^ soft_sum_1b;
  assign soft_carry_2a = ((soft_sum_1a & soft_carry_1a) | (soft_sum_1a & soft_sum_1b) | (soft_carry_1a & soft_sum_1b)) << 1;
  assign soft_sum_2b   = soft_carry_1b ^ soft_sum_1c ^ soft_carry_1c;
  assign soft_carry_2b = ((soft_carry_1b & soft_sum_1c) | (soft_carry_1b & soft_carry_1c) | (soft_sum_1c & soft_carry_1c)) << 1;

  assign soft_sum_3    = soft_sum_2a ^ soft_carry_2a ^ soft_sum_2b;
  assign soft_carry_3  = ((soft_sum_2a & soft_carry_2a) | (soft_sum_2a & soft_sum_2b) | (soft_carry_2a & soft_sum_2b)) << 1;

  assign soft_sum_4    = soft_sum_3 ^ soft_carry_3 ^ soft_carry_2b;
  assign soft_carry_4  = ((soft_sum_3 & soft_carry_3) | (soft_sum_3 & soft_carry_2b) | (soft_carry_3 & soft_carry_2b)) << 1;

  assign soft_sum_5    = soft_sum_4 ^ soft_carry_4 ^ soft_row[9];
  assign soft_carry_5  = 11'((soft_sum_4 & soft_carry_4) | (soft_sum_4 & soft_row[9]) | (soft_carry_4 & soft_row[9]));

  logic [11:0] soft_sum;
  logic [11:1] soft_carry;

  always_ff @(posedge clk) begin
    soft_sum   <= soft_sum_5;
    soft_carry <= soft_carry_5;
  end

  // --------------------------------------------------------------------------
  // Slot 2: error
  // --------------------------------------------------------------------------

  logic signed [11:0] error;
  /* verilator lint_off UNUSEDSIGNAL */
  logic [20:0]        error_total;
  /* verilator lint_on UNUSEDSIGNAL */

  assign error_total = select_sum({8'd0, soft_sum}, {8'd0, soft_carry, 1'b0}, 1'b0);

  always_ff @(posedge clk) begin
    if (run && slot == 3'd2) begin
      error <= error_total[11:0];
    end
  end

  // --------------------------------------------------------------------------
  // Slot 3: delta
  // --------------------------------------------------------------------------

  logic                    delta_clk;
  logic signed [2:0][14:0] delta_next;
  logic [2:0][14:0]        delta_total;

  for (genvar v = 0; v < 3; v++) begin : g_delta
    logic [14:0] row_0;
    logic [14:0] row_1;
    logic [14:0] row_2;
    logic [14:0] save_sum;
    logic [13:0] save_carry;
    /* verilator lint_off UNUSEDSIGNAL */
    logic [20:0] total;
    /* verilator lint_on UNUSEDSIGNAL */

    assign row_0      = {2'd0, error_partial(error, delta_digit[v][0])};
    assign row_1      = {error_partial(error, delta_digit[v][1]), 1'b0, delta_digit[v][0][2]};
    assign row_2      = DELTA_OFFSET | {12'd0, delta_digit[v][1][2], 2'd0};
    assign save_sum   = row_0 ^ row_1 ^ row_2;
    assign save_carry = 14'((row_0 & row_1) | (row_0 & row_2) | (row_1 & row_2));
    assign total      = select_sum({5'd0, save_sum}, {5'd0, save_carry, 1'b0}, 1'b0);

    assign delta_total[v] = total[14:0];
  end

  rneq_clock_gate u_delta_gate (
    .clk         (clk),
    .enable      (run && slot == 3'd3),
    .test_enable (scan_en),
    .gated_clk   (delta_clk)
  );

  always_ff @(posedge delta_clk) begin
    delta_next <= delta_total;
  end

  // --------------------------------------------------------------------------
  // Slots 4 to 7: eps
  // --------------------------------------------------------------------------

  // eps[i] = sum over u of delta[u]*wh[u][i]: weights taken at slot 3 + i,
  // rows at slot 4 + i, sum at slot 5 + i. A clamped eps[i] is summed from
  // zero weights.
  logic [1:0]      eps_weight;
  logic [2:0][3:0] eps_factor;

  assign eps_weight = (slot == 3'd3) ? 2'd0 : (slot == 3'd4) ? 2'd1 : 2'd2;

  always_ff @(posedge clk) begin
    for (int u = 0; u < 3; u++) begin
      eps_factor[u] <= front_c1[eps_weight] ? 4'd0 : wh[u][eps_weight];
    end
  end

  logic [2:0][1:0][2:0] eps_digit;
  logic [1:0]           eps_negatives;
  logic [18:0]          eps_row [7];

  always_comb begin
    for (int u = 0; u < 3; u++) begin
      eps_digit[u][0] = booth_digit({eps_factor[u][1:0], 1'b0});
      eps_digit[u][1] = booth_digit(eps_factor[u][3:1]);
    end
  end

  assign eps_negatives = {1'b0, eps_factor[0][3]} + {1'b0, eps_factor[1][3]} + {1'b0, eps_factor[2][3]};

  for (genvar u = 0; u < 3; u++) begin : g_eps_row
    assign eps_row[2*u]   = {3'd0, delta_partial(delta_next[u], eps_digit[u][0])};
    assign eps_row[2*u+1] = {1'b0, delta_partial(delta_next[u], eps_digit[u][1]), 1'b0, eps_digit[u][0][2]};
  end

  assign eps_row[6] = EPS_OFFSET | {15'd0, eps_negatives, 2'd0};

  // Seven rows to two
  logic [18:0] eps_sum_1a;
  logic [18:0] eps_carry_1a;
  logic [18:0] eps_sum_1b;
  logic [18:0] eps_carry_1b;
  logic [18:0] eps_sum_2;
  logic [18:0] eps_carry_2;
  logic [18:0] eps_sum_3;
  logic [18:0] eps_carry_3;
  logic [18:0] eps_sum_4;
  logic [18:1] eps_carry_4;

  assign eps_sum_1a   = eps_row[0] ^ eps_row[1] ^ eps_row[2];
  assign eps_carry_1a = ((eps_row[0] & eps_row[1]) | (eps_row[0] & eps_row[2]) | (eps_row[1] & eps_row[2])) << 1;
  assign eps_sum_1b   = eps_row[3] ^ eps_row[4] ^ eps_row[5];
  assign eps_carry_1b = ((eps_row[3] & eps_row[4]) | (eps_row[3] & eps_row[5]) | (eps_row[4] & eps_row[5])) << 1;

  assign eps_sum_2    = eps_sum_1a ^ eps_carry_1a ^ eps_sum_1b;
  assign eps_carry_2  = ((eps_sum_1a & eps_carry_1a) | (eps_sum_1a & eps_sum_1b) | (eps_carry_1a & eps_sum_1b)) << 1;

  assign eps_sum_3    = eps_sum_2 ^ eps_carry_2 ^ eps_carry_1b;
  assign eps_carry_3  = ((eps_sum_2 & eps_carry_2) | (eps_sum_2 & eps_carry_1b) | (eps_carry_2 & eps_carry_1b)) << 1;

  assign eps_sum_4    = eps_sum_3 ^ eps_carry_3 ^ eps_row[6];
  assign eps_carry_4  = 18'((eps_sum_3 & eps_carry_3) | (eps_sum_3 & eps_row[6]) | (eps_carry_3 & eps_row[6]));

  logic [18:0] eps_sum;
  logic [18:1] eps_carry;
  logic [18:0] eps_total;
  /* verilator lint_off UNUSEDSIGNAL */
  logic [20:0] eps_select;
  /* verilator lint_on UNUSEDSIGNAL */

  always_ff @(posedge clk) begin
    eps_sum   <= eps_sum_4;
    eps_carry <= eps_carry_4;
  end

  assign eps_select = select_sum({1'b0, eps_sum}, {1'b0, eps_carry, 1'b0}, 1'b0);
  assign eps_total  = eps_select[18:0];

  // eps[2] goes straight to the back at slot 7
  logic signed [1:0][18:0] eps_next;

  for (genvar v = 0; v < 2; v++) begin : g_eps
    logic        eps_clk;
    logic [18:0] eps_value;

    rneq_clock_gate u_eps_gate (
      .clk         (clk),
      .enable      (run && slot == 3'(v + 5)),
      .test_enable (scan_en),
      .gated_clk   (eps_clk)
    );

    always_ff @(posedge eps_clk) begin
      eps_value <= eps_total;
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
    back_delta <= delta_next;
    back_eps   <= {eps_total, eps_next};
    back_x     <= front_x;
    back_h     <= front_h;
    back_h1    <= front_h1;
    back_h2    <= front_h2;
  end

  // The rows of an operation read their factors one cycle after its issue,
  // so the error is taken a slot later than the rest. It then still holds
  // for operation 7 of unit 0, issued at slot 7.
  always_ff @(posedge front_clk) begin
    back_error <= error;
  end

  // Unit u owns wx0[u], wx1[u], wh[u][0..2], b[u] and wo[u] (operations 0
  // to 6), and unit 0 also bo (operation 7). Unit 0 runs its eight
  // operations in slot order. Units 1 and 2 have seven accumulators and
  // follow a count modulo 7, so slot 7 repeats the operation of slot 0 and
  // is left empty. An operation is issued in one cycle, its rows are summed
  // in the next, and its accumulator is at the ring head in the third.
  logic [2:0][2:0]  operation;
  logic [2:0]       operation_valid;
  logic [2:0][25:0] product_sum;
  logic [2:0][25:1] product_carry;

  assign operation[0]       = slot;
  assign operation[1]       = cycle7;
  assign operation[2]       = cycle7;
  assign operation_valid[0] = back_valid;
  assign operation_valid[1] = back_valid && (slot != 3'd7);
  assign operation_valid[2] = back_valid && (slot != 3'd7);

  for (genvar u = 0; u < 3; u++) begin : g_unit

    // ------------------------------------------------------------------------
    // Issue: inputs and their digits
    // ------------------------------------------------------------------------

    // An empty slot has zero inputs, whose digits give zero rows.
    logic [5:0] first_input;
    logic [5:0] second_input;
    logic       error_next;

    always_comb begin
      first_input  = 6'd0;
      second_input = 6'd0;
      error_next   = 1'b0;
      if (operation_valid[u]) begin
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
            first_input  = 6'd16;
            second_input = 6'd16;
          end
          3'd6: begin
            first_input  = {2'd0, back_h[u]};
            error_next   = 1'b1;
          end
          default: begin
            first_input  = 6'd16;
            error_next   = 1'b1;
          end
        endcase
      end
    end

    logic [2:0][2:0] first_digit;
    logic [2:0][2:0] second_digit;
    logic            from_error;
    logic [1:0]      last_negatives;

    always_ff @(posedge clk) begin
      first_digit[0]  <= booth_digit({first_input[1:0], 1'b0});
      first_digit[1]  <= booth_digit(first_input[3:1]);
      first_digit[2]  <= booth_digit(first_input[5:3]);
      second_digit[0] <= booth_digit({second_input[1:0], 1'b0});
      second_digit[1] <= booth_digit(second_input[3:1]);
      second_digit[2] <= booth_digit(second_input[5:3]);
      last_negatives  <= {first_input[5] & second_input[5], first_input[5] ^ second_input[5]};
      from_error      <= error_next;
    end

    // ------------------------------------------------------------------------
    // Rows and carry-save sum
    // ------------------------------------------------------------------------

    // first factor * first input + second factor * second input + 2^25
    logic [14:0] first_factor;
    logic [25:0] row [7];

    assign first_factor = from_error ? {{3{back_error[11]}}, back_error} : back_delta[u];

    assign row[0] = {10'd0, delta_partial(first_factor, first_digit[0])};
    assign row[1] = {8'd0, delta_partial(first_factor, first_digit[1]), 1'b0, first_digit[0][2]};
    assign row[2] = {6'd0, delta_partial(first_factor, first_digit[2]), 1'b0, first_digit[1][2], 2'd0};
    assign row[3] = {6'd0, eps_partial(back_eps[u], second_digit[0])};
    assign row[4] = {4'd0, eps_partial(back_eps[u], second_digit[1]), 1'b0, second_digit[0][2]};
    assign row[5] = {2'd0, eps_partial(back_eps[u], second_digit[2]), 1'b0, second_digit[1][2], 2'd0};
    assign row[6] = PRODUCT_BIAS | {20'd0, last_negatives, 4'd0};

    logic [25:0] sum_1a;
    logic [25:0] carry_1a;
    logic [25:0] sum_1b;
    logic [25:0] carry_1b;
    logic [25:0] sum_2;
    logic [25:0] carry_2;
    logic [25:0] sum_3;
    logic [25:0] carry_3;
    logic [25:0] sum_4;
    logic [25:1] carry_4;

    assign sum_1a   = row[0] ^ row[1] ^ row[2];
    assign carry_1a = ((row[0] & row[1]) | (row[0] & row[2]) | (row[1] & row[2])) << 1;
    assign sum_1b   = row[3] ^ row[4] ^ row[5];
    assign carry_1b = ((row[3] & row[4]) | (row[3] & row[5]) | (row[4] & row[5])) << 1;

    assign sum_2    = sum_1a ^ carry_1a ^ sum_1b;
    assign carry_2  = ((sum_1a & carry_1a) | (sum_1a & sum_1b) | (carry_1a & sum_1b)) << 1;

    assign sum_3    = sum_2 ^ carry_2 ^ carry_1b;
    assign carry_3  = ((sum_2 & carry_2) | (sum_2 & carry_1b) | (carry_2 & carry_1b)) << 1;

    assign sum_4    = sum_3 ^ carry_3 ^ row[6];
    assign carry_4  = 25'((sum_3 & carry_3) | (sum_3 & row[6]) | (carry_3 & row[6]));

    always_ff @(posedge clk) begin
      product_sum[u]   <= sum_4;
      product_carry[u] <= carry_4;
    end
  end

  // --------------------------------------------------------------------------
  // Accumulator rings
  // --------------------------------------------------------------------------

  // Each ring turns by one every cycle while training runs. An accumulator
  // adds its product in four parts of 10 bits, bits 9:0 at the head and the
  // others at the next three positions, each with the carry of the part
  // before. From bit 20 up it adds the product's bits 25:20 less the bias.
  // No accumulator needs a multiplexer, and the update later reads them at
  // the head in turn.
  logic ring_clk;

  rneq_clock_gate u_ring_gate (
    .clk         (clk),
    .enable      (ring_enable),
    .test_enable (scan_en),
    .gated_clk   (ring_clk)
  );

  logic [7:0][39:0] ring0;
  logic [6:0][39:0] ring1;
  logic [6:0][39:0] ring2;

  // Odd ring positions hold the complement. The kit has only flops with an
  // inverting output, so the stages then join without inverters.
  logic [2:0][39:0] head;
  logic [2:0][39:0] first_value;
  logic [2:0][39:0] second_value;
  logic [2:0][39:0] third_value;

  // Values at the head and the three positions after it
  assign head[0]         = ring0[0];
  assign first_value[0]  = ~ring0[7];
  assign second_value[0] = ring0[6];
  assign third_value[0]  = ~ring0[5];
  assign head[1]         = ring1[0];
  assign first_value[1]  = ring1[6];
  assign second_value[1] = ~ring1[5];
  assign third_value[1]  = ring1[4];
  assign head[2]         = ring2[0];
  assign first_value[2]  = ring2[6];
  assign second_value[2] = ~ring2[5];
  assign third_value[2]  = ring2[4];

  // A carry between parts is 0 to 2, kept as two bits of weight 1
  logic [2:0][9:0]  part_0;
  logic [2:0][9:0]  part_1;
  logic [2:0][9:0]  part_2;
  logic [2:0][9:0]  part_3;
  logic [2:0][1:0]  carry_1_next;
  logic [2:0][1:0]  carry_2_next;
  logic [2:0][1:0]  carry_3_next;
  logic [2:0][7:0]  high_step_next;
  logic [2:0][1:0]  carry_1;
  logic [2:0][1:0]  carry_2;
  logic [2:0][1:0]  carry_3;
  logic [2:0][19:10] middle_sum;
  logic [2:0][19:10] middle_carry;
  logic [2:0][7:0]  high_step;
  logic [2:0][7:0]  high_step_late;
  logic [2:0]       high_sign;

  for (genvar u = 0; u < 3; u++) begin : g_part
    logic [9:0]  low_carry;
    logic [9:0]  save_0;
    logic [9:0]  major_0;
    logic [11:0] total_0;
    logic [9:0]  save_1;
    logic [9:0]  major_1;
    logic [11:0] total_1;
    logic [9:0]  step_extended;
    logic [11:0] total_2;

    // Head: bits 9:0
    assign low_carry = {product_carry[u][9:1], 1'b0};
    assign save_0    = head[u][9:0] ^ product_sum[u][9:0] ^ low_carry;
    assign major_0   = (head[u][9:0] & product_sum[u][9:0]) | (head[u][9:0] & low_carry) |
                       (product_sum[u][9:0] & low_carry);
    assign total_0   = {2'd0, save_0} + {1'd0, major_0, 1'b0};

    assign part_0[u]         = total_0[9:0];
    assign carry_1_next[u]   = {total_0[11], total_0[11] | total_0[10]};
    assign high_step_next[u] = {2'd0, product_sum[u][25:20]} + {2'd0, product_carry[u][25:20]} - BIAS_HIGH;

    // Bits 19:10
    assign save_1  = first_value[u][19:10] ^ middle_sum[u] ^ middle_carry[u];
    assign major_1 = (first_value[u][19:10] & middle_sum[u]) | (first_value[u][19:10] & middle_carry[u]) |
                     (middle_sum[u] & middle_carry[u]);
    assign total_1 = {2'd0, save_1} + {1'd0, major_1, carry_1[u][0]} + {11'd0, carry_1[u][1]};

    assign part_1[u]       = total_1[9:0];
    assign carry_2_next[u] = {total_1[11], total_1[11] | total_1[10]};

    // Bits 29:20
    assign step_extended = {{2{high_step_late[u][7]}}, high_step_late[u]};
    assign total_2       = {2'd0, second_value[u][29:20]} + {2'd0, step_extended} + {11'd0, carry_2[u][0]} +
                           {11'd0, carry_2[u][1]};

    assign part_2[u]       = total_2[9:0];
    assign carry_3_next[u] = {total_2[11], total_2[11] | total_2[10]};

    // Bits 39:30
    assign part_3[u] = third_value[u][39:30] + {10{high_sign[u]}} + {9'd0, carry_3[u][0]} + {9'd0, carry_3[u][1]};
  end

  // Clearing zeroes each accumulator as it moves into the head
  always_ff @(posedge ring_clk) begin
    for (int i = 1; i < 4; i++) begin
      ring0[i] <= ~ring0[i+1];
    end
    for (int i = 1; i < 3; i++) begin
      ring1[i] <= ~ring1[i+1];
      ring2[i] <= ~ring2[i+1];
    end
    ring0[0] <= clear ? 40'd0 : ~ring0[1];
    ring1[0] <= clear ? 40'd0 : ~ring1[1];
    ring2[0] <= clear ? 40'd0 : ~ring2[1];
    ring0[7] <= ~{head[0][39:10], part_0[0]};
    ring0[6] <= {first_value[0][39:20], part_1[0], first_value[0][9:0]};
    ring0[5] <= ~{second_value[0][39:30], part_2[0], second_value[0][19:0]};
    ring0[4] <= {part_3[0], third_value[0][29:0]};
    ring1[6] <= {head[1][39:10], part_0[1]};
    ring1[5] <= ~{first_value[1][39:20], part_1[1], first_value[1][9:0]};
    ring1[4] <= {second_value[1][39:30], part_2[1], second_value[1][19:0]};
    ring1[3] <= ~{part_3[1], third_value[1][29:0]};
    ring2[6] <= {head[2][39:10], part_0[2]};
    ring2[5] <= ~{first_value[2][39:20], part_1[2], first_value[2][9:0]};
    ring2[4] <= {second_value[2][39:30], part_2[2], second_value[2][19:0]};
    ring2[3] <= ~{part_3[2], third_value[2][29:0]};
    for (int u = 0; u < 3; u++) begin
      carry_1[u]        <= carry_1_next[u];
      middle_sum[u]     <= product_sum[u][19:10];
      middle_carry[u]   <= product_carry[u][19:10];
      high_step[u]      <= high_step_next[u];
      carry_2[u]        <= carry_2_next[u];
      high_step_late[u] <= high_step[u];
      carry_3[u]        <= carry_3_next[u];
      high_sign[u]      <= high_step_late[u][7];
    end
  end

  // ==========================================================================
  // Update of the master weights
  // ==========================================================================

  // Update cycles 2 to 9 read unit 0, 10 to 16 unit 1 and 17 to 23 unit 2,
  // each accumulator after the last part of its last add. The head holds the
  // accumulator of the operation issued two cycles before, so its number is
  // two behind the counters.
  logic [1:0] update_unit;
  logic [2:0] head_operation;
  logic [4:0] head_weight;
  logic       update_read;

  assign update_read = (train_state == TRAIN_UPDATE) && (update_count >= 5'd2) && (update_count <= 5'd23);
  assign update_unit = (update_count <= 5'd9) ? 2'd0 : (update_count <= 5'd16) ? 2'd1 : 2'd2;

  always_comb begin
    if (update_unit == 2'd0) begin
      head_operation = slot - 3'd2;
    end else begin
      head_operation = (cycle7 < 3'd2) ? cycle7 + 3'd5 : cycle7 - 3'd2;
    end
    if (head_operation == 3'd7) begin
      head_weight = 5'd21;
    end else if (head_operation == 3'd6) begin
      head_weight = 5'd18 + {3'd0, update_unit};
    end else begin
      head_weight = 5'd6 * {3'd0, update_unit} + {2'd0, head_operation};
    end
  end

  // Take the accumulator, shift it and read the master weight, then
  // subtract and saturate. A step beyond 18 bits saturates the result
  // whatever the master weight, so it is clipped there first.
  logic               update_valid;
  logic               fetch_valid;
  logic               difference_valid;
  logic signed [39:0] update_value;
  logic [4:0]         update_index;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      update_valid <= 1'b0;
    end else begin
      update_valid <= update_read;
    end
  end

  // Hidden weights shift by LRATE + SCALE, because the state is the
  // pre-activation shifted by SCALE; output weights shift by LRATE. The
  // coarse part of the shift is taken here and the fine part next cycle.
  logic signed [39:0] update_head;
  logic [5:0]         hidden_shift;
  logic [5:0]         head_shift;
  logic [2:0]         fine_shift;

  assign update_head = (update_unit == 2'd0) ? head[0] : (update_unit == 2'd1) ? head[1] : head[2];
  assign head_shift  = (head_operation < 3'd6) ? hidden_shift : {1'b0, lrate};

  always_ff @(posedge clk) begin
    hidden_shift <= {1'b0, lrate} + {3'd0, scale};
  end

  always_ff @(posedge clk) begin
    update_value <= update_head >>> {head_shift[5:3], 3'd0};
    update_index <= head_weight;
    fine_shift   <= head_shift[2:0];
  end

  logic signed [17:0] shifted;
  logic signed [17:0] step_clipped;
  logic signed [17:0] fetched_step;
  logic signed [15:0] fetched_master;
  logic [4:0]         fetched_index;

  assign master_index = update_index;
  assign shifted      = 18'(update_value >>> fine_shift);

  // The step fits 18 bits when the value's bits from 17 + the fine shift up all
  // equal its sign. This is found beside the shift, not after it.
  logic [39:17] sign_differs;
  logic [7:0]   overflow_mask;
  logic         overflow;

  assign sign_differs  = update_value[39:17] ^ {23{update_value[39]}};
  assign overflow_mask = 8'hFF << fine_shift;
  assign overflow      = (|sign_differs[39:25]) | (|(sign_differs[24:17] & overflow_mask));

  always_comb begin
    if (!overflow) begin
      step_clipped = shifted;
    end else if (update_value[39]) begin
      step_clipped = -18'sd131072;
    end else begin
      step_clipped = 18'sd131071;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      fetch_valid      <= 1'b0;
      difference_valid <= 1'b0;
      master_write     <= 1'b0;
    end else begin
      fetch_valid      <= update_valid;
      difference_valid <= fetch_valid;
      master_write     <= difference_valid;
    end
  end

  always_ff @(posedge clk) begin
    fetched_step   <= step_clipped;
    fetched_master <= master_value;
    fetched_index  <= update_index;
  end

  // m - step as m + ~step + 1, low ten bits first
  logic [10:0] difference_low;
  logic [8:0]  difference_master;
  logic [8:0]  difference_step;
  logic [4:0]  difference_index;
  logic [8:0]  difference_high;
  logic [18:0] difference;

  always_ff @(posedge clk) begin
    difference_low    <= {1'b0, fetched_master[9:0]} + {1'b0, ~fetched_step[9:0]} + 11'd1;
    difference_master <= {{3{fetched_master[15]}}, fetched_master[15:10]};
    difference_step   <= ~{fetched_step[17], fetched_step[17:10]};
    difference_index  <= fetched_index;
  end

  assign difference_high = difference_master + difference_step + {8'd0, difference_low[10]};
  assign difference      = {difference_high, difference_low[9:0]};

  always_ff @(posedge clk) begin
    master_write_index <= difference_index;
    if (difference[18:15] == 4'b0000 || difference[18:15] == 4'b1111) begin
      master_write_value <= difference[15:0];
    end else if (difference[18]) begin
      master_write_value <= 16'h8000;
    end else begin
      master_write_value <= 16'h7FFF;
    end
  end

endmodule
