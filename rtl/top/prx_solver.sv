// ============================================================================
// prx_solver.sv : serial MMSE-IRC weight solver
// ============================================================================
module prx_solver (
    input  logic         clk,
    input  logic         rst_n,
    input  logic         start,
    input  logic         parity,
    input  logic [3:0]   skip,
    input  logic [3:0]   cov_shift,
    output logic         busy,
    output logic [3:0]   slv_req,
    output logic [5:0]   slv_prb,
    output logic         slv_parity,
    input  logic [3:0]   slv_rvalid,
    input  logic [511:0] slv_rdata,
    output logic [3:0]   wb_valid,
    output logic [5:0]   wb_prb,
    output logic         wb_parity,
    output logic [127:0] wb_data
);

  // ==========================================================================
  // Operations
  // ==========================================================================
  localparam logic [3:0] OP_LDD = 4'd0;   // normalize two diagonal elements
  localparam logic [3:0] OP_LDO = 4'd1;   // normalize one off-diagonal element
  localparam logic [3:0] OP_LDB = 4'd2;   // normalize one channel element
  localparam logic [3:0] OP_F   = 4'd3;   // elimination factor
  localparam logic [3:0] OP_UD  = 4'd4;   // diagonal update
  localparam logic [3:0] OP_UAR = 4'd5;   // off-diagonal update, real part
  localparam logic [3:0] OP_UAI = 4'd6;   // off-diagonal update, imaginary part
  localparam logic [3:0] OP_UBR = 4'd7;   // right-hand side update, real part
  localparam logic [3:0] OP_UBI = 4'd8;   // right-hand side update, imaginary part
  localparam logic [3:0] OP_BR  = 4'd9;   // back substitution, real part
  localparam logic [3:0] OP_BI  = 4'd10;  // back substitution, imaginary part
  localparam logic [3:0] OP_U   = 4'd11;  // solution element
  localparam logic [3:0] OP_G   = 4'd12;  // gain accumulation
  localparam logic [3:0] OP_W   = 4'd13;  // weight
  localparam logic [3:0] OP_RP  = 4'd14;  // pivot reciprocal
  localparam logic [3:0] OP_RG  = 4'd15;  // gain reciprocal

  // Register numbers for the scoreboard
  localparam int R_DIAG = 0;
  localparam int R_OFF  = 4;
  localparam int R_SLOT = 10;
  localparam int R_F    = 14;
  localparam int R_Q    = 17;
  localparam int R_G    = 21;
  localparam int R_QG   = 22;
  localparam int REGS   = 23;

  // ==========================================================================
  // Program
  // ==========================================================================
  // A pass normalizes PRB n, returns the weights of PRB n-1 and solves PRB n.
  // The scoreboard covers read-after-write only, so the order below keeps
  // every read of a register ahead of its next write. Each pivot reciprocal
  // starts as soon as its diagonal element is final. Word: {op, i, j, k}.
  localparam logic [6:0] PC_W0   = 7'd9;
  localparam logic [6:0] PC_W3   = 7'd12;
  localparam logic [6:0] PC_LAST = 7'd72;

  function automatic logic [9:0] program_word(input logic [6:0] pc);
    case (pc)
      // normalize, reciprocal of pivot 0, weights of the previous PRB
      7'd0:    program_word = {OP_LDD, 2'd0, 2'd0, 2'd0};
      7'd1:    program_word = {OP_LDD, 2'd1, 2'd0, 2'd0};
      7'd2:    program_word = {OP_LDO, 2'd0, 2'd0, 2'd1};
      7'd3:    program_word = {OP_LDO, 2'd0, 2'd0, 2'd2};
      7'd4:    program_word = {OP_LDO, 2'd0, 2'd0, 2'd3};
      7'd5:    program_word = {OP_LDO, 2'd1, 2'd0, 2'd2};
      7'd6:    program_word = {OP_LDO, 2'd1, 2'd0, 2'd3};
      7'd7:    program_word = {OP_LDO, 2'd2, 2'd0, 2'd3};
      7'd8:    program_word = {OP_RP,  2'd0, 2'd0, 2'd0};
      7'd9:    program_word = {OP_W,   2'd0, 2'd0, 2'd0};
      7'd10:   program_word = {OP_W,   2'd1, 2'd0, 2'd0};
      7'd11:   program_word = {OP_W,   2'd2, 2'd0, 2'd0};
      7'd12:   program_word = {OP_W,   2'd3, 2'd0, 2'd0};
      7'd13:   program_word = {OP_LDB, 2'd0, 2'd0, 2'd0};
      7'd14:   program_word = {OP_LDB, 2'd1, 2'd0, 2'd0};
      7'd15:   program_word = {OP_LDB, 2'd2, 2'd0, 2'd0};
      7'd16:   program_word = {OP_LDB, 2'd3, 2'd0, 2'd0};
      // pivot 0; every reader of a factor precedes the next write of it
      7'd17:   program_word = {OP_F,   2'd1, 2'd0, 2'd0};
      7'd18:   program_word = {OP_F,   2'd2, 2'd0, 2'd0};
      7'd19:   program_word = {OP_F,   2'd3, 2'd0, 2'd0};
      7'd20:   program_word = {OP_UD,  2'd1, 2'd0, 2'd1};
      7'd21:   program_word = {OP_UAR, 2'd1, 2'd0, 2'd2};
      7'd22:   program_word = {OP_UAI, 2'd1, 2'd0, 2'd2};
      7'd23:   program_word = {OP_UD,  2'd2, 2'd0, 2'd2};
      7'd24:   program_word = {OP_UD,  2'd3, 2'd0, 2'd3};
      7'd25:   program_word = {OP_RP,  2'd0, 2'd1, 2'd0};
      7'd26:   program_word = {OP_UAR, 2'd1, 2'd0, 2'd3};
      7'd27:   program_word = {OP_UAI, 2'd1, 2'd0, 2'd3};
      7'd28:   program_word = {OP_UAR, 2'd2, 2'd0, 2'd3};
      7'd29:   program_word = {OP_UAI, 2'd2, 2'd0, 2'd3};
      7'd30:   program_word = {OP_UBR, 2'd1, 2'd0, 2'd0};
      7'd31:   program_word = {OP_UBI, 2'd1, 2'd0, 2'd0};
      7'd32:   program_word = {OP_UBR, 2'd2, 2'd0, 2'd0};
      7'd33:   program_word = {OP_UBI, 2'd2, 2'd0, 2'd0};
      7'd34:   program_word = {OP_UBR, 2'd3, 2'd0, 2'd0};
      7'd35:   program_word = {OP_UBI, 2'd3, 2'd0, 2'd0};
      // pivot 1
      7'd36:   program_word = {OP_F,   2'd2, 2'd1, 2'd0};
      7'd37:   program_word = {OP_F,   2'd3, 2'd1, 2'd0};
      7'd38:   program_word = {OP_UD,  2'd2, 2'd1, 2'd2};
      7'd39:   program_word = {OP_UAR, 2'd2, 2'd1, 2'd3};
      7'd40:   program_word = {OP_UAI, 2'd2, 2'd1, 2'd3};
      7'd41:   program_word = {OP_UD,  2'd3, 2'd1, 2'd3};
      7'd42:   program_word = {OP_UBR, 2'd2, 2'd1, 2'd0};
      7'd43:   program_word = {OP_RP,  2'd0, 2'd2, 2'd0};
      7'd44:   program_word = {OP_UBI, 2'd2, 2'd1, 2'd0};
      7'd45:   program_word = {OP_UBR, 2'd3, 2'd1, 2'd0};
      7'd46:   program_word = {OP_UBI, 2'd3, 2'd1, 2'd0};
      // pivot 2
      7'd47:   program_word = {OP_F,   2'd3, 2'd2, 2'd0};
      7'd48:   program_word = {OP_UD,  2'd3, 2'd2, 2'd3};
      7'd49:   program_word = {OP_RP,  2'd0, 2'd3, 2'd0};
      7'd50:   program_word = {OP_UBR, 2'd3, 2'd2, 2'd0};
      7'd51:   program_word = {OP_UBI, 2'd3, 2'd2, 2'd0};
      // back substitution and gain
      7'd52:   program_word = {OP_U,   2'd3, 2'd0, 2'd0};
      7'd53:   program_word = {OP_BR,  2'd2, 2'd0, 2'd3};
      7'd54:   program_word = {OP_BI,  2'd2, 2'd0, 2'd3};
      7'd55:   program_word = {OP_U,   2'd2, 2'd0, 2'd0};
      7'd56:   program_word = {OP_BR,  2'd1, 2'd0, 2'd2};
      7'd57:   program_word = {OP_BI,  2'd1, 2'd0, 2'd2};
      7'd58:   program_word = {OP_G,   2'd3, 2'd0, 2'd0};
      7'd59:   program_word = {OP_BR,  2'd1, 2'd0, 2'd3};
      7'd60:   program_word = {OP_BI,  2'd1, 2'd0, 2'd3};
      7'd61:   program_word = {OP_U,   2'd1, 2'd0, 2'd0};
      7'd62:   program_word = {OP_BR,  2'd0, 2'd0, 2'd1};
      7'd63:   program_word = {OP_BI,  2'd0, 2'd0, 2'd1};
      7'd64:   program_word = {OP_G,   2'd2, 2'd0, 2'd0};
      7'd65:   program_word = {OP_BR,  2'd0, 2'd0, 2'd2};
      7'd66:   program_word = {OP_BI,  2'd0, 2'd0, 2'd2};
      7'd67:   program_word = {OP_G,   2'd1, 2'd0, 2'd0};
      7'd68:   program_word = {OP_BR,  2'd0, 2'd0, 2'd3};
      7'd69:   program_word = {OP_BI,  2'd0, 2'd0, 2'd3};
      7'd70:   program_word = {OP_U,   2'd0, 2'd0, 2'd0};
      7'd71:   program_word = {OP_G,   2'd0, 2'd0, 2'd0};
      default: program_word = {OP_RG,  2'd0, 2'd0, 2'd0};
    endcase
  endfunction

  // Off-diagonal element (row, column) of the upper triangle
  function automatic logic [2:0] offdiag(input logic [1:0] row, input logic [1:0] column);
    case (row)
      2'd0:    offdiag = 3'(column) - 3'd1;
      2'd1:    offdiag = 3'(column) + 3'd1;
      default: offdiag = 3'd5;
    endcase
  endfunction

  // Register halves: diag 0-3, off_re 4-9, off_im 10-15, slot_re 16-19,
  // slot_im 20-23, gain 24
  localparam int HALVES = 25;

  // Accumulator of an accumulating operation
  function automatic logic [4:0] base_tag(input logic [3:0] op, input logic [1:0] i,
                                          input logic [1:0] k);
    case (op)
      OP_UD:          base_tag = 5'(i);
      OP_UAR:         base_tag = 5'd4 + 5'(offdiag(i, k));
      OP_UAI:         base_tag = 5'd10 + 5'(offdiag(i, k));
      OP_UBI, OP_BI:  base_tag = 5'd20 + 5'(i);
      OP_G:           base_tag = 5'd24;
      default:        base_tag = 5'd16 + 5'(i);
    endcase
  endfunction

  function automatic logic [REGS-1:0] bit_of(input int number);
    bit_of = REGS'(1) << number;
  endfunction

  function automatic logic [HALVES-1:0] halves_written(input logic [3:0] op, input logic [1:0] i,
                                                       input logic [1:0] k);
    logic [HALVES-1:0] one;
    one = HALVES'(1);
    case (op)
      OP_LDD:                 halves_written = (one << (2 * i)) | (one << (2 * i + 1));
      OP_UD:                  halves_written = one << i;
      OP_LDO:                 halves_written = (one << (4 + offdiag(i, k)))
                                               | (one << (10 + offdiag(i, k)));
      OP_UAR:                 halves_written = one << (4 + offdiag(i, k));
      OP_UAI:                 halves_written = one << (10 + offdiag(i, k));
      OP_UBR, OP_BR:          halves_written = one << (16 + int'(i));
      OP_UBI, OP_BI:          halves_written = one << (20 + int'(i));
      OP_LDB, OP_U, OP_W:     halves_written = (one << (16 + int'(i))) | (one << (20 + int'(i)));
      OP_G:                   halves_written = one << 24;
      default:                halves_written = '0;
    endcase
  endfunction

  function automatic logic [REGS-1:0] dest_mask(input logic [3:0] op, input logic [1:0] i,
                                                input logic [1:0] k);
    case (op)
      OP_LDD:                 dest_mask = bit_of(R_DIAG + 2 * i) | bit_of(R_DIAG + 2 * i + 1);
      OP_UD:                  dest_mask = bit_of(R_DIAG + int'(i));
      OP_LDO, OP_UAR, OP_UAI: dest_mask = bit_of(R_OFF + int'(offdiag(i, k)));
      OP_F:                   dest_mask = bit_of(R_F + int'(i) - 1);
      OP_G:                   dest_mask = bit_of(R_G);
      OP_RP, OP_RG:           dest_mask = '0;
      default:                dest_mask = bit_of(R_SLOT + int'(i));
    endcase
  endfunction

  function automatic logic [REGS-1:0] source_mask(input logic [3:0] op, input logic [1:0] i,
                                                  input logic [1:0] j, input logic [1:0] k);
    case (op)
      OP_F:           source_mask = bit_of(R_OFF + int'(offdiag(j, i))) | bit_of(R_Q + int'(j));
      OP_UD:          source_mask = bit_of(R_F + int'(i) - 1) | bit_of(R_OFF + int'(offdiag(j, i)));
      OP_UAR, OP_UAI: source_mask = bit_of(R_F + int'(i) - 1) | bit_of(R_OFF + int'(offdiag(j, k)));
      OP_UBR, OP_UBI: source_mask = bit_of(R_F + int'(i) - 1) | bit_of(R_SLOT + int'(j));
      OP_BR, OP_BI:   source_mask = bit_of(R_SLOT + int'(k)) | bit_of(R_OFF + int'(offdiag(i, k)));
      OP_U:           source_mask = bit_of(R_SLOT + int'(i)) | bit_of(R_Q + int'(i));
      OP_G:           source_mask = bit_of(R_SLOT + int'(i));
      OP_W:           source_mask = bit_of(R_SLOT + int'(i)) | bit_of(R_QG);
      OP_RP:          source_mask = bit_of(R_DIAG + int'(j));
      OP_RG:          source_mask = bit_of(R_G);
      default:        source_mask = '0;
    endcase
  endfunction

  // ==========================================================================
  // Registers of the solve
  // ==========================================================================
  // The covariance beats land in diag and off as raw values, and the load
  // operations normalize them in place.
  logic signed [19:0] diag    [4];
  logic signed [19:0] off_re  [6];
  logic signed [19:0] off_im  [6];
  logic signed [29:0] slot_re [4];
  logic signed [29:0] slot_im [4];
  logic signed [25:0] f_re    [3];
  logic signed [25:0] f_im    [3];
  logic        [16:0] pivot_q [4];
  logic        [4:0]  pivot_n [4];
  logic signed [48:0] gain;
  logic        [16:0] gain_q;
  logic        [5:0]  gain_n;
  logic        [127:0] mean;

  // ==========================================================================
  // PRB order and reads
  // ==========================================================================
  localparam logic [1:0] BUF_EMPTY = 2'd0;
  localparam logic [1:0] BUF_WAIT  = 2'd1;
  localparam logic [1:0] BUF_READY = 2'd3;

  logic         solve_parity;
  logic [3:0]   solve_skip;
  logic [3:0]   solve_cov_shift;
  logic         request_more;
  logic [5:0]   request_prb;
  logic [1:0]   request_part;
  logic [1:0]   first_part;
  logic         first_found;
  logic [1:0]   later_part;
  logic         later_found;
  logic [1:0]   wrap_part;

  logic [1:0]   buf_state;
  logic [2:0]   beat_expected;
  logic [5:0]   buf_prb;
  logic [1:0]   buf_part;
  logic         buf_release;
  logic         buf_request;
  logic [3:0]   rvalid_q;
  logic [511:0] rdata_q;
  logic [127:0] beat_data;
  logic [2:0]   beat_valid;
  logic [15:0]  channel_or;
  logic [15:0]  magnitude_or;
  logic [14:0]  positive_or;
  logic [4:0]   channel_bits;
  logic [4:0]   diag_bits;
  logic [3:0]   buf_na;
  logic [3:0]   buf_nh;

  // Partitions in order, lowest first
  always_comb begin
    first_part  = '0;
    first_found = 1'b0;
    later_part  = '0;
    later_found = 1'b0;
    wrap_part   = '0;
    for (int p = 3; p >= 0; p--) begin
      if (!skip[p]) begin
        first_part  = 2'(p);
        first_found = 1'b1;
      end
      if (!solve_skip[p]) begin
        wrap_part = 2'(p);
      end
      if (!solve_skip[p] && (2'(p) > request_part)) begin
        later_part  = 2'(p);
        later_found = 1'b1;
      end
    end
  end

  assign buf_request = busy && request_more && ((buf_state == BUF_EMPTY) || buf_release);

  // Read beats are registered straight from the partition pins, with no
  // reset or enable, because the path from a partition's output register
  // through the beat select missed setup over both levels. beat_expected is
  // cleared by reset, so a beat register left unknown selects nothing.
  always_ff @(posedge clk) begin
    rvalid_q <= slv_rvalid;
    rdata_q  <= slv_rdata;
  end

  // Only the partition with the outstanding request answers, so any valid
  // is taken as its beat
  assign beat_valid  = beat_expected & {3{|rvalid_q}};
  assign beat_data   = rdata_q[128*buf_part +: 128];

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      request_more  <= 1'b0;
      buf_state     <= BUF_EMPTY;
      beat_expected <= '0;
      slv_req       <= '0;
    end else begin
      slv_req <= '0;
      if (start) begin
        request_more  <= first_found;
        buf_state     <= BUF_EMPTY;
        beat_expected <= '0;
      end else begin
        if (buf_request) begin
          slv_req[request_part] <= 1'b1;
          buf_state     <= BUF_WAIT;
          beat_expected <= 3'b001;
          if (!later_found) begin
            request_more <= (request_prb != 6'd50);
          end
        end
        case (buf_state)
          BUF_WAIT: begin
            if (|beat_valid) begin
              beat_expected <= {beat_expected[1:0], 1'b0};
              if (beat_valid[2]) begin
                buf_state <= BUF_READY;
              end
            end
          end
          BUF_READY: begin
            if (buf_release && !buf_request) begin
              buf_state <= BUF_EMPTY;
            end
          end
          default: begin
          end
        endcase
      end
    end
  end

  always_ff @(posedge clk) begin
    if (start) begin
      solve_parity    <= parity;
      solve_cov_shift <= cov_shift;
      solve_skip   <= skip;
      request_prb  <= '0;
      request_part <= first_part;
    end else if (buf_request) begin
      slv_prb    <= request_prb;
      slv_parity <= solve_parity;
      buf_prb    <= request_prb;
      buf_part   <= request_part;
      if (later_found) begin
        request_part <= later_part;
      end else begin
        request_part <= wrap_part;
        request_prb  <= request_prb + 6'd1;
      end
    end
  end

  // Exponents of the covariance and of the channel, taken with the last beat.
  // The channel's scan is registered one beat after the mean arrives, and
  // the diagonal, written one beat earlier, is scanned in that cycle, so the
  // registered beats leave the read as long as before.
  always_comb begin
    magnitude_or = '0;
    positive_or  = '0;
    for (int v = 0; v < 8; v++) begin
      logic signed [15:0] component;
      component    = mean[16*v +: 16];
      magnitude_or = magnitude_or | (component[15] ? 16'(-component) : 16'(component));
    end
    for (int a = 0; a < 4; a++) begin
      positive_or = positive_or | (diag[a][19] ? 15'd0 : diag[a][14:0]);
    end

    channel_bits = '0;
    diag_bits    = '0;
    for (int b = 0; b < 16; b++) begin
      if (channel_or[b]) begin
        channel_bits = 5'(b + 1);
      end
    end
    for (int b = 0; b < 15; b++) begin
      if (positive_or[b]) begin
        diag_bits = 5'(b + 1);
      end
    end
  end

  always_ff @(posedge clk) begin
    if (beat_valid[0]) begin
      mean <= beat_data;
    end
    channel_or <= magnitude_or;
    if (beat_valid[2]) begin
      buf_nh <= (channel_bits <= 5'd1) ? 4'd14
                : (channel_bits >= 5'd15) ? 4'd0 : 4'(5'd15 - channel_bits);
      buf_na <= (diag_bits == 5'd0) ? 4'd14 : 4'(5'd15 - diag_bits);
    end
  end

  // ==========================================================================
  // Sequencer
  // ==========================================================================
  logic [6:0]  pc;
  logic [9:0]  inst;
  logic [9:0]  next_word;
  logic [REGS-1:0] inst_sources;
  logic [4:0]  inst_base;
  logic        inst_accumulates;
  logic        sequencing;
  logic        has_prev;
  logic        final_pass;
  logic        has_next;

  logic [3:0]  op;
  logic [1:0]  op_i;
  logic [1:0]  op_j;
  logic [1:0]  op_k;
  logic        op_loads;
  logic        op_recip;
  logic        op_skipped;
  logic        hazard;
  logic        issue;
  logic        advance;

  logic [REGS-1:0]   pending;
  logic [HALVES-1:0] recent;
  logic              base_hazard;

  logic        recip_busy;
  logic        recip_done;
  logic [16:0] recip_q;
  logic [5:0]  recip_n;
  logic        recip_for_gain;
  logic [1:0]  recip_row;
  logic [3:0]  recip_offset;

  logic        s1_valid;
  logic        s2_valid;
  logic        s3_valid;
  logic        s4_valid;
  logic [3:0]  s1_op;
  logic [3:0]  s2_op;
  logic [3:0]  s3_op;
  logic [3:0]  s4_op;
  logic [1:0]  s1_i;
  logic [1:0]  s2_i;
  logic [1:0]  s3_i;
  logic [1:0]  s4_i;
  logic [1:0]  s1_k;
  logic [1:0]  s2_k;
  logic [1:0]  s3_k;
  logic [1:0]  s4_k;
  logic [5:0]  s1_shift;
  logic [5:0]  s2_shift;
  logic [5:0]  s3_shift;
  logic [3:0]  s4_shift;
  logic [2:0]  s4_coarse;

  assign {op, op_i, op_j, op_k} = inst;

  assign op_loads   = (op == OP_LDD) || (op == OP_LDO) || (op == OP_LDB);
  assign op_recip   = (op == OP_RP) || (op == OP_RG);
  assign op_skipped = (op == OP_W) && !has_prev;
  assign has_next   = (buf_state != BUF_EMPTY) || request_more;

  // Registers written by the operations in S1 to S4 and by the reciprocal
  // next cycle. Accumulators are read in S2, so an accumulation also waits
  // for writes of its accumulator still in S1 or S2.
  always_ff @(posedge clk) begin
    logic [REGS-1:0]   next_pending;
    logic [HALVES-1:0] next_recent;
    next_pending = '0;
    next_recent  = '0;
    if (issue && op_recip) begin
      next_pending = (op == OP_RG) ? bit_of(R_QG) : bit_of(R_Q + int'(op_j));
    end else if (recip_busy && !recip_done) begin
      next_pending = recip_for_gain ? bit_of(R_QG) : bit_of(R_Q + int'(recip_row));
    end
    if (issue && !op_recip) begin
      next_pending = next_pending | dest_mask(op, op_i, op_k);
      next_recent  = halves_written(op, op_i, op_k);
    end
    if (s1_valid) begin
      next_pending = next_pending | dest_mask(s1_op, s1_i, s1_k);
      next_recent  = next_recent | halves_written(s1_op, s1_i, s1_k);
    end
    if (s2_valid) begin
      next_pending = next_pending | dest_mask(s2_op, s2_i, s2_k);
    end
    if (s3_valid) begin
      next_pending = next_pending | dest_mask(s3_op, s3_i, s3_k);
    end
    if (!rst_n || start) begin
      pending <= '0;
      recent  <= '0;
    end else begin
      pending <= next_pending;
      recent  <= next_recent;
    end
  end

  assign base_hazard = inst_accumulates && recent[inst_base];
  assign hazard      = |(inst_sources & pending) || base_hazard;
  assign issue   = sequencing && !op_skipped && !hazard
                   && (!op_loads || (buf_state == BUF_READY))
                   && (!op_recip || !recip_busy);
  assign advance = issue || (sequencing && op_skipped);

  // The last reader of the mean frees the read buffer for the next PRB
  assign buf_release = issue && (op == OP_G) && (op_i == 2'd0);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      sequencing <= 1'b0;
      has_prev   <= 1'b0;
      final_pass <= 1'b0;
      pc         <= '0;
    end else if (start) begin
      sequencing <= first_found;
      has_prev   <= 1'b0;
      final_pass <= 1'b0;
      pc         <= '0;
    end else if (advance) begin
      if (final_pass && (pc == PC_W3)) begin
        sequencing <= 1'b0;
      end else if (pc == PC_LAST) begin
        has_prev <= 1'b1;
        if (has_next) begin
          pc <= '0;
        end else begin
          final_pass <= 1'b1;
          pc         <= PC_W0;
        end
      end else begin
        pc <= pc + 7'd1;
      end
    end
  end

  // Next operation, decoded ahead for the scoreboard
  always_comb begin
    if (start || !rst_n) begin
      next_word = program_word(7'd0);
    end else if (pc != PC_LAST) begin
      next_word = program_word(pc + 7'd1);
    end else if (has_next) begin
      next_word = program_word(7'd0);
    end else begin
      next_word = program_word(PC_W0);
    end
  end

  always_ff @(posedge clk) begin
    logic [3:0] next_op;
    logic [1:0] next_i;
    logic [1:0] next_j;
    logic [1:0] next_k;
    {next_op, next_i, next_j, next_k} = next_word;
    if (start || advance || !rst_n) begin
      inst             <= next_word;
      inst_sources     <= source_mask(next_op, next_i, next_j, next_k);
      inst_base        <= base_tag(next_op, next_i, next_k);
      inst_accumulates <= (next_op == OP_UD) || (next_op == OP_UAR) || (next_op == OP_UAI)
                          || (next_op == OP_UBR) || (next_op == OP_UBI) || (next_op == OP_BR)
                          || (next_op == OP_BI) || ((next_op == OP_G) && (next_i != 2'd3));
    end
  end

  // Largest part of u, as the bits beyond its sign, taken when the gain
  // reciprocal starts and every u is final. weight_bits is a count, kept in
  // its binary encoding: synthesis otherwise takes it for a state register
  // (its next state is a choice of constants) and re-encodes it one-hot.
  logic [29:0] solution_or;
  logic [4:0]  solution_bits;
  (* fsm_encoding = "none" *)
  logic [4:0]  weight_bits;
  logic [3:0]  weight_nh;
  logic [3:0]  weight_exponent;

  always_ff @(posedge clk) begin
    logic [29:0] parts;
    parts = '0;
    for (int a = 0; a < 4; a++) begin
      parts = parts | (slot_re[a] ^ {30{slot_re[a][29]}}) | (slot_im[a] ^ {30{slot_im[a][29]}});
    end
    solution_or <= parts;
  end

  always_comb begin
    solution_bits = '0;
    for (int b = 0; b < 30; b++) begin
      if (solution_or[b]) begin
        solution_bits = 5'(b + 1);
      end
    end
  end

  // PRB being solved
  logic [5:0] solve_prb;
  logic [1:0] solve_part;
  logic [3:0] solve_na;
  logic [3:0] solve_nh;

  always_ff @(posedge clk) begin
    if (issue && (op == OP_LDD) && (op_i == 2'd0)) begin
      solve_prb  <= buf_prb;
      solve_part <= buf_part;
      solve_na   <= buf_na;
      solve_nh   <= buf_nh;
    end
  end

  // ==========================================================================
  // Issue: operand selection
  // ==========================================================================
  localparam logic [3:0] X_F    = 4'd6;
  localparam logic [3:0] X_SLOT = 4'd9;
  localparam logic [4:0] Y_SLOT = 5'd6;
  localparam logic [4:0] Y_Q    = 5'd10;
  localparam logic [4:0] Y_QG   = 5'd14;
  localparam logic [4:0] Y_MEAN = 5'd15;
  localparam logic [4:0] Y_DIAG = 5'd20;

  logic        [3:0]  x_select;
  logic        [4:0]  y_select;
  logic        [1:0]  q_row;
  logic        [6:0]  gain_excess;
  logic signed [7:0]  weight_need;
  logic        [3:0]  weight_room;
  logic        [3:0]  weight_extra;
  logic        [6:0]  weight_shift;
  logic signed [29:0] x_re;
  logic signed [29:0] x_im;
  logic signed [29:0] x0;
  logic signed [29:0] x1;
  logic signed [19:0] y0;
  logic signed [19:0] y1;
  logic        [5:0]  shift;

  always_comb begin
    q_row = (op == OP_F) ? op_j : op_i;

    case (op)
      OP_F:                                  x_select = 4'(offdiag(op_j, op_i));
      OP_UD, OP_UAR, OP_UAI, OP_UBR, OP_UBI: x_select = X_F + 4'(op_i) - 4'd1;
      OP_BR, OP_BI:                          x_select = X_SLOT + 4'(op_k);
      default:                               x_select = X_SLOT + 4'(op_i);
    endcase

    case (op)
      OP_LDD:         y_select = Y_DIAG + 5'(op_i);
      OP_LDO:         y_select = 5'(offdiag(op_i, op_k));
      OP_F, OP_U:     y_select = Y_Q + 5'(q_row);
      OP_W:           y_select = Y_QG;
      OP_UD:          y_select = 5'(offdiag(op_j, op_i));
      OP_UAR, OP_UAI: y_select = 5'(offdiag(op_j, op_k));
      OP_UBR, OP_UBI: y_select = Y_SLOT + 5'(op_j);
      OP_BR, OP_BI:   y_select = 5'(offdiag(op_i, op_k));
      default:        y_select = Y_MEAN + 5'(op_i);
    endcase

    // W is shifted further where the largest part of u needs it, up to
    // E = 14, since the equalization cannot shift x left
    gain_excess  = {1'b0, gain_n} - 7'd10;
    weight_need  = 8'(weight_bits) + 8'sd4 - 8'(signed'(gain_excess));
    weight_room  = 4'd14 - weight_nh;
    weight_extra = weight_need[7] ? 4'd0
                   : (weight_need > 8'(weight_room)) ? weight_room : 4'(weight_need);
    weight_shift = gain_excess + 7'(weight_extra);
    case (op)
      OP_LDB:                                shift = 6'd5;
      OP_F, OP_U:                            shift = 6'(pivot_n[q_row]);
      OP_W:                                  shift = weight_shift[6] ? 6'd0 : weight_shift[5:0];
      OP_UD, OP_UAR, OP_UAI, OP_UBR, OP_UBI,
      OP_BR, OP_BI:                          shift = 6'd16;
      default:                               shift = 6'd0;
    endcase
  end

  // First factor
  always_comb begin
    if (x_select < X_F) begin
      x_re = 30'(off_re[x_select[2:0]]);
      x_im = 30'(off_im[x_select[2:0]]);
    end else if (x_select < X_SLOT) begin
      x_re = 30'(f_re[2'(x_select - X_F)]);
      x_im = 30'(f_im[2'(x_select - X_F)]);
    end else begin
      x_re = slot_re[2'(x_select - X_SLOT)];
      x_im = slot_im[2'(x_select - X_SLOT)];
    end

    case (op)
      OP_LDD, OP_LDO: begin
        x0 = 30'sd1 <<< buf_na;
        x1 = 30'sd1 <<< buf_na;
      end
      OP_LDB: begin
        x0 = 30'sd1 <<< buf_nh;
        x1 = 30'sd1 <<< buf_nh;
      end
      OP_UAI, OP_UBI, OP_BI: begin
        x0 = x_im;
        x1 = x_re;
      end
      default: begin
        x0 = x_re;
        x1 = x_im;
      end
    endcase
  end

  // Second factor
  always_comb begin
    if (y_select < Y_SLOT) begin
      y0 = off_re[y_select[2:0]];
      y1 = off_im[y_select[2:0]];
    end else if (y_select < Y_Q) begin
      y0 = slot_re[2'(y_select - Y_SLOT)][19:0];
      y1 = slot_im[2'(y_select - Y_SLOT)][19:0];
    end else if (y_select < Y_QG) begin
      y0 = 20'(pivot_q[2'(y_select - Y_Q)]);
      y1 = 20'(pivot_q[2'(y_select - Y_Q)]);
    end else if (y_select == Y_QG) begin
      y0 = 20'(gain_q);
      y1 = 20'(gain_q);
    end else if (y_select < Y_DIAG) begin
      y0 = 20'(signed'(mean[32*(y_select - Y_MEAN) +: 16]));
      y1 = 20'(signed'(mean[32*(y_select - Y_MEAN) + 16 +: 16]));
    end else begin
      y0 = diag[{y_select[0], 1'b0}];
      y1 = diag[{y_select[0], 1'b1}];
    end
  end

  // ==========================================================================
  // Pipeline
  // ==========================================================================
  // S1 products, S2 lane merge with rounding and accumulator, S3 carry
  // propagation, S4 shift, saturation and register write.
  logic signed [29:0] s1_x0;
  logic signed [29:0] s1_x1;
  logic signed [19:0] s1_y0;
  logic signed [19:0] s1_y1;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      s1_valid <= 1'b0;
      s2_valid <= 1'b0;
      s3_valid <= 1'b0;
      s4_valid <= 1'b0;
    end else begin
      s1_valid <= issue && !op_recip;
      s2_valid <= s1_valid;
      s3_valid <= s2_valid;
      s4_valid <= s3_valid;
    end
  end

  always_ff @(posedge clk) begin
    s1_op    <= op;
    s1_i     <= op_i;
    s1_k     <= op_k;
    s1_shift <= shift;
    s1_x0    <= x0;
    s1_x1    <= x1;
    s1_y0    <= y0;
    s1_y1    <= y1;
    s2_op    <= s1_op;
    s2_i     <= s1_i;
    s2_k     <= s1_k;
    s2_shift <= s1_shift;
    s3_op    <= s2_op;
    s3_i     <= s2_i;
    s3_k     <= s2_k;
    s3_shift <= s2_shift;
    s4_op    <= s3_op;
    s4_i     <= s3_i;
    s4_k     <= s3_k;
    s4_shift <= s3_shift[3:0];

    // Coarse shift select of S4
    case (s3_shift[5:4])
      2'd0:    s4_coarse <= 3'b001;
      2'd1:    s4_coarse <= 3'b010;
      default: s4_coarse <= 3'b100;
    endcase
  end

  // Rounding constant of S2, 2^(shift-1), or the diagonal loading. The
  // negated factor lane adds 2 more, which changes only bits 2:1 of a power
  // of two, so those bits are formed here and S2 has no carry chain.
  logic [36:0] s2_round;
  logic [2:0]  s2_round_low;

  always_ff @(posedge clk) begin
    logic [36:0] next_round;
    if (s1_op == OP_LDD) begin
      next_round = 37'd4 << solve_na;
    end else if (s1_shift == 6'd0) begin
      next_round = '0;
    end else begin
      next_round = 37'd1 << (s1_shift - 6'd1);
    end
    s2_round     <= next_round;
    s2_round_low <= (s1_op == OP_F) ? next_round[2:0] + 3'd2 : next_round[2:0];
  end

  // S1: products, carry-save modulo 2^51
  logic [50:0] sum0;
  logic [50:0] carry0;
  logic [50:0] sum1;
  logic [50:0] carry1;
  logic [50:0] s2_sum0;
  logic [50:0] s2_carry0;
  logic [50:0] s2_sum1;
  logic [50:0] s2_carry1;

  prx_solver_mul #(
    .XW (30),
    .PW (51)
  ) u_mul0 (
    .x     (s1_x0),
    .y     (s1_y0),
    .sum   (sum0),
    .carry (carry0)
  );

  prx_solver_mul #(
    .XW (30),
    .PW (51)
  ) u_mul1 (
    .x     (s1_x1),
    .y     (s1_y1),
    .sum   (sum1),
    .carry (carry1)
  );

  always_ff @(posedge clk) begin
    s2_sum0   <= sum0;
    s2_carry0 <= carry0;
    s2_sum1   <= sum1;
    s2_carry1 <= carry1;
  end

  // S2: lane merge, rounding and accumulator, still in carry-save form.
  // An accumulation forms (base << 16) - P + 2^15 - 1, whose top bits are
  // base - rsh(P, 16). A negated carry-save pair is its complement plus 2.
  // A back substitution can reach 1.0625 * 2^49 before it saturates, so the
  // products are kept to 51 bits.
  function automatic logic [101:0] csa(input logic [50:0] a, input logic [50:0] b,
                                       input logic [50:0] c);
    logic [50:0] majority;
    majority = (a & b) | (a & c) | (b & c);
    return {a ^ b ^ c, majority << 1};
  endfunction

  logic               s2_subtract;
  logic               s2_add;
  logic               s2_gain;
  logic               s2_accumulates;
  logic signed [50:0] base;
  logic        [50:0] round;
  logic        [50:0] rows0 [6];
  logic        [50:0] rows1 [3];
  logic        [50:0] level0 [4];
  logic        [50:0] level1 [2];
  logic        [50:0] merged0 [2];
  logic        [50:0] merged1 [2];
  logic        [50:0] s3_merged0 [2];
  logic        [50:0] s3_merged1 [2];

  assign s2_subtract    = (s2_op == OP_UD) || (s2_op == OP_UAR) || (s2_op == OP_UBR)
                          || (s2_op == OP_BR);
  assign s2_add         = (s2_op == OP_UAI) || (s2_op == OP_UBI) || (s2_op == OP_BI);
  assign s2_gain        = (s2_op == OP_G);
  assign s2_accumulates = s2_subtract || s2_add;

  always_comb begin
    case (s2_op)
      OP_UD:          base = 51'(diag[s2_i]);
      OP_UAR:         base = 51'(off_re[offdiag(s2_i, s2_k)]);
      OP_UAI:         base = 51'(off_im[offdiag(s2_i, s2_k)]);
      OP_UBI, OP_BI:  base = 51'(slot_im[s2_i]);
      OP_G:           base = (s2_i == 2'd3) ? 51'sd0 : 51'(gain);
      default:        base = 51'(slot_re[s2_i]);
    endcase

    // The diagonal loading is added before saturation. That equals adding
    // it after, because C_ii is a sum of squares and C_ii * 2^nA < 2^15, so
    // a diagonal element never saturates.
    round = 51'(s2_round);

    rows0[0] = s2_sum0 ^ {51{s2_accumulates}};
    rows0[1] = s2_carry0 ^ {51{s2_accumulates}};
    rows0[2] = (s2_accumulates || s2_gain) ? (s2_sum1 ^ {51{s2_add}}) : '0;
    rows0[3] = (s2_accumulates || s2_gain) ? (s2_carry1 ^ {51{s2_add}}) : '0;
    if (s2_accumulates) begin
      rows0[4] = 51'(base) << 16;
      rows0[5] = s2_add ? 51'h8003 : 51'h8001;
    end else if (s2_gain) begin
      rows0[4] = base;
      rows0[5] = '0;
    end else begin
      rows0[4] = '0;
      rows0[5] = round;
    end

    rows1[0] = s2_sum1 ^ {51{s2_op == OP_F}};
    rows1[1] = s2_carry1 ^ {51{s2_op == OP_F}};
    rows1[2] = {round[50:3], s2_round_low};

    {level0[0], level0[1]} = csa(rows0[0], rows0[1], rows0[2]);
    {level0[2], level0[3]} = csa(rows0[3], rows0[4], rows0[5]);
    {level1[0], level1[1]} = csa(level0[0], level0[1], level0[2]);
    {merged0[0], merged0[1]} = csa(level1[0], level1[1], level0[3]);
    {merged1[0], merged1[1]} = csa(rows1[0], rows1[1], rows1[2]);
  end

  always_ff @(posedge clk) begin
    s3_merged0[0] <= merged0[0];
    s3_merged0[1] <= merged0[1];
    s3_merged1[0] <= merged1[0];
    s3_merged1[1] <= merged1[1];
  end

  // S3: carry-propagate
  logic signed [50:0] s4_value0;
  logic signed [50:0] s4_value1;

  always_ff @(posedge clk) begin
    s4_value0 <= s3_merged0[0] + s3_merged0[1];
    s4_value1 <= s3_merged1[0] + s3_merged1[1];
  end

  // S4: rounding shift and saturation
  logic        [2:0]  s4_width;
  logic signed [29:0] result0;
  logic signed [29:0] result1;

  always_comb begin
    case (s4_op)
      OP_W:                  s4_width = 3'd0;
      OP_LDB:                s4_width = 3'd1;
      OP_LDD, OP_LDO, OP_UD,
      OP_UAR, OP_UAI, OP_UBR,
      OP_UBI:                s4_width = 3'd2;
      OP_F:                  s4_width = 3'd3;
      default:               s4_width = 3'd4;
    endcase
  end

  prx_solver_scale u_scale0 (
    .value  (s4_value0),
    .coarse (s4_coarse),
    .fine   (s4_shift),
    .width  (s4_width),
    .result (result0)
  );

  prx_solver_scale u_scale1 (
    .value  (s4_value1),
    .coarse (s4_coarse),
    .fine   (s4_shift),
    .width  (s4_width),
    .result (result1)
  );

  // Register write; covariance beats arrive only while no operation
  // of the pass touches diag or off.
  always_ff @(posedge clk) begin
    if (beat_valid[1]) begin
      for (int a = 0; a < 4; a++) begin
        diag[a] <= 20'(signed'(beat_data[16*a +: 16]));
      end
      for (int e = 0; e < 2; e++) begin
        off_re[e] <= 20'(signed'(beat_data[64 + 32*e +: 16]));
        off_im[e] <= 20'(signed'(beat_data[80 + 32*e +: 16]));
      end
    end
    if (beat_valid[2]) begin
      for (int e = 0; e < 4; e++) begin
        off_re[2+e] <= 20'(signed'(beat_data[32*e +: 16]));
        off_im[2+e] <= 20'(signed'(beat_data[32*e + 16 +: 16]));
      end
    end
    if (s4_valid) begin
      case (s4_op)
        OP_LDD: begin
          diag[2*s4_i]   <= result0[19:0];
          diag[2*s4_i+1] <= result1[19:0];
        end
        OP_UD: begin
          diag[s4_i] <= result0[19:0];
        end
        OP_LDO: begin
          off_re[offdiag(s4_i, s4_k)] <= result0[19:0];
          off_im[offdiag(s4_i, s4_k)] <= result1[19:0];
        end
        OP_UAR: begin
          off_re[offdiag(s4_i, s4_k)] <= result0[19:0];
        end
        OP_UAI: begin
          off_im[offdiag(s4_i, s4_k)] <= result0[19:0];
        end
        OP_F: begin
          f_re[s4_i - 2'd1] <= result0[25:0];
          f_im[s4_i - 2'd1] <= result1[25:0];
        end
        OP_UBR, OP_BR: begin
          slot_re[s4_i] <= result0;
        end
        OP_UBI, OP_BI: begin
          slot_im[s4_i] <= result0;
        end
        OP_G: begin
          gain <= s4_value0[48:0];
        end
        default: begin
          slot_re[s4_i] <= result0;
          slot_im[s4_i] <= result1;
        end
      endcase
    end
  end

  // ==========================================================================
  // Reciprocal
  // ==========================================================================
  logic [47:0] recip_value;
  logic        gain_positive;

  assign gain_positive = !gain[48] && (gain != 49'sd0);

  always_comb begin
    if (op == OP_RG) begin
      recip_value = gain_positive ? gain[47:0] : 48'd1;
    end else if (diag[op_j] > 20'sd0) begin
      recip_value = 48'(diag[op_j]);
    end else begin
      recip_value = 48'd1;
    end
  end

  prx_solver_recip u_recip (
    .clk      (clk),
    .rst_n    (rst_n),
    .start    (issue && op_recip),
    .value    (recip_value),
    .busy     (recip_busy),
    .done     (recip_done),
    .quotient (recip_q),
    .exponent (recip_n)
  );

  // The gain is accumulated from the raw channel, so its exponent is
  // raised by the channel exponent here.
  always_ff @(posedge clk) begin
    if (issue && op_recip) begin
      recip_for_gain <= (op == OP_RG);
      recip_row      <= op_j;
      recip_offset   <= gain_positive ? solve_nh : 4'd0;
    end
    if (recip_done) begin
      if (recip_for_gain) begin
        gain_q <= recip_q;
        gain_n <= recip_n + 6'(recip_offset);
      end else begin
        pivot_q[recip_row] <= recip_q;
        pivot_n[recip_row] <= recip_n[4:0];
      end
    end
  end

  // ==========================================================================
  // SINR and write-back
  // ==========================================================================
  // 21 g / 2^t is formed as 336 g / 2^(t + 4), with the channel exponent
  // of g taken out of t, and coded as 256 x + top eight bits. The product
  // takes two additions, 5 g and then 16 g + 5 g, one step each.
  logic        [3:0]  sinr_step;
  logic        [47:0] sinr_base;
  logic        [5:0]  sinr_shift;
  logic        [50:0] sinr_five;
  logic        [52:0] sinr_product;
  logic        [56:0] sinr_scaled;
  logic        [5:0]  scaled_bits;
  logic signed [7:0]  sinr_excess;
  logic        [5:0]  sinr_amount;
  logic        [7:0]  sinr_mantissa;
  logic        [11:0] sinr;
  logic        [1:0]  wb_part;
  logic               weights_done;

  assign sinr_scaled = {sinr_product, 4'd0};

  always_comb begin
    scaled_bits = '0;
    for (int b = 0; b < 57; b++) begin
      if (sinr_scaled[b]) begin
        scaled_bits = 6'(b + 1);
      end
    end
    sinr_mantissa = 8'(sinr_scaled >> sinr_amount);
  end

  always_ff @(posedge clk) begin
    if (issue && (op == OP_RG)) begin
      sinr_base       <= gain_positive ? gain[47:0] : 48'd1;
      sinr_shift      <= gain_positive ? 6'd14 + 6'(solve_nh) + 6'(solve_cov_shift) - 6'(solve_na)
                                       : 6'd14 + 6'(solve_nh) + 6'(solve_nh) + 6'(solve_cov_shift)
                                         - 6'(solve_na);
      weight_nh       <= solve_nh;
      weight_bits     <= solution_bits;
      wb_prb          <= solve_prb;
      wb_part         <= solve_part;
      wb_parity       <= solve_parity;
    end
    if (issue && (op == OP_W) && (op_i == 2'd0)) begin
      weight_exponent <= weight_nh + weight_extra;
    end
    if (sinr_step[0]) begin
      sinr_five <= {1'b0, sinr_base, 2'd0} + 51'(sinr_base);
    end
    if (sinr_step[1]) begin
      sinr_product <= {1'b0, sinr_base, 4'd0} + 53'(sinr_five);
    end
    if (sinr_step[2]) begin
      sinr_excess <= 8'(scaled_bits) - 8'(sinr_shift) - 8'sd8;
      sinr_amount <= (7'(scaled_bits) > 7'(sinr_shift) + 7'd8) ? scaled_bits - 6'd8 : sinr_shift;
    end
    if (sinr_step[3]) begin
      if (sinr_excess > 8'sd15) begin
        sinr <= 12'd4095;
      end else if (sinr_excess > 8'sd0) begin
        sinr <= {sinr_excess[3:0], sinr_mantissa};
      end else begin
        sinr <= {4'd0, sinr_mantissa};
      end
    end
  end

  assign weights_done = s4_valid && (s4_op == OP_W) && (s4_i == 2'd3);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      sinr_step    <= '0;
      wb_valid     <= '0;
      busy         <= 1'b0;
    end else begin
      sinr_step    <= {sinr_step[2:0], issue && (op == OP_RG)};
      wb_valid     <= '0;
      if (weights_done) begin
        wb_valid[wb_part] <= 1'b1;
      end
      if (start) begin
        busy <= 1'b1;
      end else if (!sequencing && !s1_valid && !s2_valid && !s3_valid && !s4_valid
                   && !recip_busy) begin
        busy <= 1'b0;
      end
    end
  end

  // The weights sit in the channel slots until the next load overwrites them
  always_comb begin
    for (int a = 0; a < 4; a++) begin
      wb_data[28*a +: 14]      = slot_re[a][13:0];
      wb_data[28*a + 14 +: 14] = slot_im[a][13:0];
    end
    wb_data[115:112] = weight_exponent;
    wb_data[127:116] = sinr;
  end

endmodule
