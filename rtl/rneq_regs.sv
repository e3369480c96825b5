// ============================================================================
// rneq_regs.sv: register file and command checks on clk
// ============================================================================

module rneq_regs #(
  parameter int WARMUP_STEPS = 5
) (
  input  logic              clk,
  input  logic              rst_n,
  input  logic              threshold_rst_n,

  // Requests from the AHB slave
  input  logic              reg_request,
  input  logic [11:0]       reg_address,
  input  logic              reg_write,
  input  logic [31:0]       reg_write_data,
  output logic              reg_done,
  output logic [31:0]       reg_read_data,
  output logic              reg_error,

  // Settings
  output logic              auto_train,
  output logic [2:0]        scale,
  output logic [3:0]        idle_limit,
  output logic [7:0]        level,
  output logic [4:0]        lrate,
  output logic [9:0]        thresh_low,
  output logic [9:0]        thresh_mid,
  output logic [9:0]        thresh_high,

  // Accepted commands
  output logic              snapshot_start,
  output logic              snapshot_abort,
  output logic              train_start,
  output logic              trainer_take,
  output logic              commit,
  output logic              bist_start,
  output logic              master_write,
  output logic [4:0]        master_index,
  output logic [15:0]       master_value,

  // Capture memory reads
  output logic              read_request,
  output logic [3:0]        read_memory,
  output logic [7:0]        read_index,
  input  logic              read_valid,
  input  logic [63:0]       read_data,

  // Status
  input  logic              snapshot_busy,
  input  logic              snapshot_valid,
  input  logic              snapshot_aborted,
  input  logic [8:0]        snapshot_count,
  input  logic              auto_train_start,
  input  logic              train_busy,
  input  logic              train_done,
  input  logic              active_bank,
  input  logic              switch_busy,
  input  logic [1:0]        owner,
  input  logic [21:0][15:0] master_weights,
  input  logic [21:0][3:0]  active_weights,
  input  logic              bist_busy,
  input  logic              bist_done,
  input  logic [11:0]       bist_fail,
  input  logic              tap_bist_request,

  // Metal-programmable revision, read in CONFIG
  input  logic [3:0]        revision
);

  localparam logic [1:0] OWNER_TRAINER = 2'd1;
  localparam logic [1:0] OWNER_HOST    = 2'd2;

  // Word offsets (byte offset / 4)
  localparam logic [9:0] ID          = 10'h000;
  localparam logic [9:0] CONFIG      = 10'h001;
  localparam logic [9:0] STATUS      = 10'h002;
  localparam logic [9:0] COMMAND     = 10'h003;
  localparam logic [9:0] CONTROL     = 10'h004;
  localparam logic [9:0] SCALE       = 10'h005;
  localparam logic [9:0] IDLE        = 10'h006;
  localparam logic [9:0] LEVEL       = 10'h007;
  localparam logic [9:0] LRATE       = 10'h008;
  localparam logic [9:0] THRESH_LO   = 10'h009;
  localparam logic [9:0] THRESH_MID  = 10'h00A;
  localparam logic [9:0] THRESH_HI   = 10'h00B;
  localparam logic [9:0] BIST        = 10'h00C;
  localparam logic [9:0] SNAPSHOT    = 10'h00D;
  localparam logic [9:0] MEM_ADDR    = 10'h010;
  localparam logic [9:0] MEM_DATA_LO = 10'h011;
  localparam logic [9:0] MEM_DATA_HI = 10'h012;
  localparam logic [9:0] MASTER      = 10'h040;
  localparam logic [9:0] WEIGHT      = 10'h060;

  localparam logic [31:0] ID_VALUE = 32'h524E4551;

  // --------------------------------------------------------------------------
  // Busy views
  // --------------------------------------------------------------------------

  // A command pulse shows in the status one cycle later. The pulses are
  // counted as busy so that a TAP start in that cycle is refused.
  logic snapshot_running;
  logic train_running;
  logic bist_running;

  assign snapshot_running = snapshot_busy | snapshot_start;
  assign train_running    = train_busy | train_start | auto_train_start;
  assign bist_running     = bist_busy | bist_start;

  // --------------------------------------------------------------------------
  // Decode
  // --------------------------------------------------------------------------

  logic [9:0]  word;
  logic        aligned;
  logic        in_master;
  logic        in_weight;
  logic [4:0]  table_index;
  logic [11:0] mem_addr;
  logic [31:0] mem_data_high;
  logic        bist_ended;

  assign word        = reg_address[11:2];
  assign aligned     = (reg_address[1:0] == 2'd0);
  assign table_index = word[4:0];
  assign in_master   = (word[9:5] == MASTER[9:5]) && (table_index < 5'd22);
  assign in_weight   = (word[9:5] == WEIGHT[9:5]) && (table_index < 5'd22);

  // Command word: exactly one of bits 4:0
  logic       one_command;
  logic [4:0] command;

  assign command     = reg_write_data[4:0];
  assign one_command = (reg_write_data[31:5] == 27'd0) && (command != 5'd0) &&
                       ((command & (command - 5'd1)) == 5'd0);

  // Command checks
  logic snapshot_refused;
  logic train_refused;
  logic commit_refused;
  logic bist_refused;
  logic master_refused;
  logic mem_refused;

  assign snapshot_refused = snapshot_running || train_running || bist_running ||
                            (auto_train && owner == OWNER_HOST);
  assign train_refused    = !snapshot_valid || snapshot_running || train_running ||
                            bist_running || owner == OWNER_HOST;
  assign commit_refused   = (owner == OWNER_TRAINER) || switch_busy;
  assign bist_refused     = snapshot_running || train_running || bist_running;
  assign master_refused   = (owner == OWNER_TRAINER) || (owner == OWNER_HOST && switch_busy);
  assign mem_refused      = snapshot_running || train_running || bist_running ||
                            (mem_addr[11:8] > 4'd11);

  // Status word. Bit 12, CMD_REFUSED, joins the read data in the response
  // below.
  logic [31:0] status;

  assign status = {20'd0,
                   |bist_fail,
                   bist_ended,
                   bist_busy,
                   owner,
                   switch_busy,
                   active_bank,
                   train_done,
                   train_busy,
                   snapshot_aborted,
                   snapshot_valid,
                   snapshot_busy};

  // Table reads
  logic [15:0] master_read;
  logic [3:0]  weight_read;

  always_comb begin
    master_read = 16'd0;
    weight_read = 4'd0;
    for (int k = 0; k < 22; k++) begin
      if (table_index == 5'(k)) begin
        master_read = master_weights[k];
        weight_read = active_weights[k];
      end
    end
  end

  // Response of a request that completes at once
  logic        answer_error;
  logic [31:0] answer_data;
  logic        mem_fetch;

  always_comb begin
    answer_error = 1'b0;
    answer_data  = 32'd0;
    mem_fetch    = 1'b0;

    if (!aligned) begin
      answer_error = 1'b1;
    end else if (in_master) begin
      if (reg_write) begin
        answer_error = master_refused;
      end else begin
        answer_data = {16'd0, master_read};
      end
    end else if (in_weight) begin
      answer_error = reg_write;
      answer_data  = {28'd0, weight_read};
    end else begin
      unique case (word)
        ID: begin
          answer_error = reg_write;
          answer_data  = ID_VALUE;
        end
        CONFIG: begin
          answer_error = reg_write;
          answer_data  = {24'd0, revision, 4'(WARMUP_STEPS)};
        end
        STATUS: begin
          answer_error = reg_write;
          answer_data  = status;
        end
        COMMAND: begin
          if (!reg_write) begin
            answer_error = 1'b0;
          end else if (!one_command) begin
            answer_error = 1'b1;
          end else if (command[0]) begin
            answer_error = snapshot_refused;
          end else if (command[2]) begin
            answer_error = train_refused;
          end else if (command[3]) begin
            answer_error = commit_refused;
          end else if (command[4]) begin
            answer_error = bist_refused;
          end
        end
        CONTROL: begin
          answer_data = {31'd0, auto_train};
        end
        SCALE: begin
          answer_data = {29'd0, scale};
        end
        IDLE: begin
          answer_error = reg_write && (reg_write_data[3:0] == 4'd0);
          answer_data  = {28'd0, idle_limit};
        end
        LEVEL: begin
          answer_data = {24'd0, level};
        end
        LRATE: begin
          answer_data = {27'd0, lrate};
        end
        THRESH_LO: begin
          answer_data = {22'd0, thresh_low};
        end
        THRESH_MID: begin
          answer_data = {22'd0, thresh_mid};
        end
        THRESH_HI: begin
          answer_data = {22'd0, thresh_high};
        end
        BIST: begin
          answer_error = reg_write;
          answer_data  = {4'd0, bist_fail, 14'd0, bist_done, bist_busy};
        end
        SNAPSHOT: begin
          answer_error = reg_write;
          answer_data  = {23'd0, snapshot_count};
        end
        MEM_ADDR: begin
          answer_data = {20'd0, mem_addr};
        end
        MEM_DATA_LO: begin
          answer_error = reg_write || mem_refused;
          mem_fetch    = !reg_write && !mem_refused;
        end
        MEM_DATA_HI: begin
          answer_error = reg_write;
          answer_data  = mem_data_high;
        end
        default: begin
          answer_error = 1'b1;
        end
      endcase
    end
  end

  // Writes that take effect
  logic write_ok;
  logic write_command;

  assign write_ok      = reg_request && reg_write && !answer_error;
  assign write_command = write_ok && (word == COMMAND);

  // --------------------------------------------------------------------------
  // TAP BIST request
  // --------------------------------------------------------------------------

  // An AHB command decoded in the same cycle goes first.
  logic tap_request_seen;
  logic tap_request;
  logic tap_start;

  assign tap_request = tap_bist_request && !tap_request_seen;
  assign tap_start   = tap_request && !snapshot_running && !train_running && !bist_running &&
                       !(write_command && (command[0] || command[2] || command[4]));

  // Follows the level through reset too, so only a rising edge starts a run
  always_ff @(posedge clk) begin
    tap_request_seen <= tap_bist_request;
  end

  // --------------------------------------------------------------------------
  // Settings
  // --------------------------------------------------------------------------

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      auto_train  <= 1'b0;
      scale       <= 3'd4;
      idle_limit  <= 4'd2;
      level       <= 8'd32;
      lrate       <= 5'd14;
      mem_addr    <= 12'd0;
    end else if (write_ok) begin
      unique case (word)
        CONTROL:    auto_train  <= reg_write_data[0];
        SCALE:      scale       <= reg_write_data[2:0];
        IDLE:       idle_limit  <= reg_write_data[3:0];
        LEVEL:      level       <= reg_write_data[7:0];
        LRATE:      lrate       <= reg_write_data[4:0];
        MEM_ADDR:   mem_addr    <= reg_write_data[11:0];
        default:    ;
      endcase
    end
  end

  // The slicer reads the thresholds in the cycle before its output
  // registers, so they reset from the slicer's own copy of the core reset,
  // at the edge where the output registers do.
  always_ff @(posedge clk) begin
    if (!threshold_rst_n) begin
      thresh_low  <= 10'h3C0;
      thresh_mid  <= 10'h000;
      thresh_high <= 10'h040;
    end else if (write_ok) begin
      unique case (word)
        THRESH_LO:  thresh_low  <= reg_write_data[9:0];
        THRESH_MID: thresh_mid  <= reg_write_data[9:0];
        THRESH_HI:  thresh_high <= reg_write_data[9:0];
        default:    ;
      endcase
    end
  end

  // --------------------------------------------------------------------------
  // Command pulses
  // --------------------------------------------------------------------------

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      snapshot_start <= 1'b0;
      snapshot_abort <= 1'b0;
      train_start    <= 1'b0;
      trainer_take   <= 1'b0;
      commit         <= 1'b0;
      bist_start     <= 1'b0;
      master_write   <= 1'b0;
    end else begin
      snapshot_start <= write_command && command[0];
      snapshot_abort <= write_command && command[1];
      train_start    <= write_command && command[2];
      trainer_take   <= write_command && ((command[0] && auto_train) || command[2]);
      commit         <= write_command && command[3];
      bist_start     <= (write_command && command[4]) || tap_start;
      master_write   <= write_ok && in_master;
    end
  end

  always_ff @(posedge clk) begin
    master_index <= table_index;
    master_value <= reg_write_data[15:0];
  end

  // --------------------------------------------------------------------------
  // Refused command (STATUS bit 12, CMD_REFUSED)
  // --------------------------------------------------------------------------

  // The bit takes the response of each COMMAND write one cycle after the
  // response is registered, while the request's address and write flag
  // still hold: set by ERROR, cleared by OKAY, and cleared by rst_n. Reads
  // leave it unchanged. The fabric side refuses unaligned accesses before
  // they cross, so the word address alone selects COMMAND and STATUS here.
  // The bit is written so that each register's next state matches the
  // released netlist plus the metal-only change that adds it: a read of
  // STATUS sets bit 12 of the read data last, over every other assignment.
  logic cmd_refused;
  logic command_answered;
  logic status_read;

  assign command_answered = reg_done && reg_write && (word == COMMAND);
  assign status_read      = reg_request && !reg_write && (word == STATUS);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      cmd_refused <= 1'b0;
    end else if (command_answered) begin
      cmd_refused <= reg_error;
    end
  end

  // --------------------------------------------------------------------------
  // Response
  // --------------------------------------------------------------------------

  logic fetching;
  logic fetch_refused;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      reg_done      <= 1'b0;
      reg_error     <= 1'b0;
      reg_read_data <= 32'd0;
      read_request  <= 1'b0;
      fetching      <= 1'b0;
      fetch_refused <= 1'b0;
      mem_data_high <= 32'd0;
      bist_ended    <= 1'b0;
    end else begin
      reg_done     <= 1'b0;
      read_request <= 1'b0;

      if (bist_done) begin
        bist_ended <= 1'b1;
      end

      if (reg_request && mem_fetch) begin
        read_request  <= 1'b1;
        fetching      <= 1'b1;
        fetch_refused <= 1'b0;
      end else if (reg_request) begin
        reg_done      <= 1'b1;
        reg_error     <= answer_error;
        reg_read_data <= reg_write ? 32'd0 : answer_data;
      end

      // MEM_DATA_LO answers when the word arrives. A TAP BIST start that
      // meets the read turns it into an ERROR.
      if (fetching && bist_start) begin
        fetch_refused <= 1'b1;
      end
      if (fetching && read_valid) begin
        fetching  <= 1'b0;
        reg_done  <= 1'b1;
        reg_error <= fetch_refused;
        if (!fetch_refused) begin
          reg_read_data <= read_data[31:0];
          mem_data_high <= read_data[63:32];
        end else begin
          reg_read_data <= 32'd0;
        end
      end

      if (status_read && cmd_refused) begin
        reg_read_data[12] <= 1'b1;
      end
    end
  end

  always_ff @(posedge clk) begin
    read_memory <= mem_addr[11:8];
    read_index  <= mem_addr[7:0];
  end

endmodule
