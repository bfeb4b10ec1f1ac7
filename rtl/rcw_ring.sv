// ============================================================================
// rcw_ring.sv  Register ring node, shadow set and status
// ============================================================================

module rcw_ring
  import rcw_pkg::*;
(
  input  logic         clk,
  input  logic         rst,
  input  logic         rst_port_n,

  input  logic [7:0]   ring_i_data,
  input  logic         ring_i_valid,
  input  logic         ring_i_frame,
  output logic [7:0]   ring_o_data,
  output logic         ring_o_valid,
  output logic         ring_o_frame,

  output cfg_t         shadow,
  output logic         commit_req,
  input  logic         commit_ack,
  output logic         snap_req,
  input  logic         snap_ack,
  input  logic [127:0] snap_status
);

  // --------------------------------------------------------------------------
  // Register map
  // --------------------------------------------------------------------------

  localparam logic [13:0] ADDR_ID            = 14'h000;
  localparam logic [13:0] ADDR_COMMIT        = 14'h001;
  localparam logic [13:0] ADDR_PICTURES      = 14'h002;
  localparam logic [13:0] ADDR_ERRORS        = 14'h003;
  localparam logic [13:0] ADDR_PIC_SIZE      = 14'h010;
  localparam logic [13:0] ADDR_TILE_SPLIT    = 14'h011;
  localparam logic [13:0] ADDR_REF_BASE_LO   = 14'h012;
  localparam logic [13:0] ADDR_REF_BASE_HI   = 14'h013;
  localparam logic [13:0] ADDR_H_RATIO       = 14'h014;
  localparam logic [13:0] ADDR_V_RATIO       = 14'h015;
  localparam logic [13:0] ADDR_OUT_SIZE_Y    = 14'h016;
  localparam logic [13:0] ADDR_OUT_SIZE_C    = 14'h017;
  localparam logic [13:0] ADDR_V_OFFSET_Y    = 14'h018;
  localparam logic [13:0] ADDR_V_OFFSET_C    = 14'h019;
  localparam logic [13:0] ADDR_H_POS_T0_Y    = 14'h01A;
  localparam logic [13:0] ADDR_H_POS_T0_C    = 14'h01B;
  localparam logic [13:0] ADDR_H_POS_T1_Y    = 14'h01C;
  localparam logic [13:0] ADDR_H_POS_T1_C    = 14'h01D;
  localparam logic [13:0] ADDR_H_COL_T1_Y    = 14'h01E;
  localparam logic [13:0] ADDR_H_COL_T1_C    = 14'h01F;
  localparam logic [13:0] ADDR_Y_BASE_LO     = 14'h020;
  localparam logic [13:0] ADDR_Y_BASE_HI     = 14'h021;
  localparam logic [13:0] ADDR_CB_BASE_LO    = 14'h022;
  localparam logic [13:0] ADDR_CB_BASE_HI    = 14'h023;
  localparam logic [13:0] ADDR_CR_BASE_LO    = 14'h024;
  localparam logic [13:0] ADDR_CR_BASE_HI    = 14'h025;
  localparam logic [13:0] ADDR_Y_STRIDE      = 14'h026;
  localparam logic [13:0] ADDR_CB_STRIDE     = 14'h027;
  localparam logic [13:0] ADDR_CR_STRIDE     = 14'h028;

  // Coefficients sit at 0x040 + p and 0x060 + p, decoded from bits 13:5
  localparam logic [8:0]  PAGE_H_COEF        = 9'h002;
  localparam logic [8:0]  PAGE_V_COEF        = 9'h003;

  localparam logic [31:0] ID_VALUE           = 32'h5243_5701;

  // --------------------------------------------------------------------------
  // Crossings from the core
  // --------------------------------------------------------------------------

  logic commit_ack_seen;
  logic snap_ack_seen;

  rcw_sync u_commit_ack_sync (
    .clk (clk),
    .d   (commit_ack),
    .q   (commit_ack_seen)
  );

  rcw_sync u_snap_ack_sync (
    .clk (clk),
    .d   (snap_ack),
    .q   (snap_ack_seen)
  );

  // --------------------------------------------------------------------------
  // Byte position in the incoming frame
  // --------------------------------------------------------------------------

  logic       in_frame;
  logic [2:0] in_count;
  logic [2:0] in_pos;
  logic       in_framed;

  assign in_pos    = ring_i_frame ? 3'd0 : in_count;
  assign in_framed = ring_i_valid & (ring_i_frame | in_frame);

  always_ff @(posedge clk) begin
    if (rst) begin
      in_frame <= 1'b0;
      in_count <= 3'd0;
    end else if (ring_i_valid) begin
      in_frame <= in_framed & (in_pos != 3'd6);
      in_count <= in_pos + 3'd1;
    end
  end

  // --------------------------------------------------------------------------
  // First stage
  // --------------------------------------------------------------------------

  logic [7:0] s1_data;
  logic       s1_valid;
  logic       s1_frame;
  logic       s1_framed;
  logic [2:0] s1_pos;

  always_ff @(posedge clk) begin
    if (rst) begin
      s1_data   <= 8'h00;
      s1_valid  <= 1'b0;
      s1_frame  <= 1'b0;
      s1_framed <= 1'b0;
      s1_pos    <= 3'd0;
    end else begin
      s1_data   <= ring_i_data;
      s1_valid  <= ring_i_valid;
      s1_frame  <= ring_i_valid & ring_i_frame;
      s1_framed <= in_framed;
      s1_pos    <= in_pos;
    end
  end

  // --------------------------------------------------------------------------
  // Frames addressed to this node
  // --------------------------------------------------------------------------

  logic frame_hit;

  always_ff @(posedge clk) begin
    if (rst) begin
      frame_hit <= 1'b0;
    end else if (s1_framed && s1_pos == 3'd0) begin
      frame_hit <= (s1_data == 8'h00);
    end
  end

  // --------------------------------------------------------------------------
  // Address decode
  // --------------------------------------------------------------------------

  // The acknowledge bit of byte 1 leaves before the data arrives, so the
  // access is decided while byte 1 is in the first stage and byte 2 is at
  // the input.
  logic        decide;
  logic        decide_write;
  logic [13:0] decide_addr;
  logic        decide_mapped;
  logic        decide_writable;
  logic        decide_coef;
  logic        decide_ack;
  logic        commit_pending;

  assign decide       = frame_hit & s1_framed & (s1_pos == 3'd1) & in_framed & (in_pos == 3'd2);
  assign decide_write = s1_data[7];
  assign decide_addr  = {s1_data[5:0], ring_i_data};

  assign decide_coef  = (decide_addr[13:5] == PAGE_H_COEF || decide_addr[13:5] == PAGE_V_COEF)
                      && ({1'b0, decide_addr[4:0]} < 6'(PHASES));

  always_comb begin
    decide_mapped   = 1'b0;
    decide_writable = 1'b0;

    if (decide_addr <= ADDR_ERRORS) begin
      decide_mapped = 1'b1;
    end

    if (decide_addr == ADDR_COMMIT) begin
      decide_writable = 1'b1;
    end

    if (decide_addr >= ADDR_PIC_SIZE && decide_addr <= ADDR_CR_STRIDE) begin
      decide_mapped   = 1'b1;
      decide_writable = 1'b1;
    end

    if (decide_coef) begin
      decide_mapped   = 1'b1;
      decide_writable = 1'b1;
    end
  end

  // The request stays pending until the core's acknowledge has fallen again,
  // so a new commit never meets a stale acknowledge.
  assign commit_pending = commit_req | commit_ack_seen;

  // Writes to read-only registers are refused like writes while pending
  assign decide_ack = decide & decide_mapped
                    & (~decide_write | (decide_writable & ~commit_pending));

  // --------------------------------------------------------------------------
  // Access in progress
  // --------------------------------------------------------------------------

  logic        access_read;
  logic        access_write;
  logic [13:0] access_addr;

  always_ff @(posedge clk) begin
    if (rst) begin
      access_read  <= 1'b0;
      access_write <= 1'b0;
    end else if (s1_framed && s1_pos == 3'd0) begin
      access_read  <= 1'b0;
      access_write <= 1'b0;
    end else if (decide) begin
      access_read  <= decide_ack & ~decide_write;
      access_write <= decide_ack & decide_write;
    end
  end

  always_ff @(posedge clk) begin
    if (decide) begin
      access_addr <= decide_addr;
    end
  end

  // --------------------------------------------------------------------------
  // Write data
  // --------------------------------------------------------------------------

  // Bytes 3 to 5 are shifted in, and byte 6 joins them in the write cycle
  logic [23:0] write_bytes;
  logic [31:0] write_value;
  logic        write_enable;

  always_ff @(posedge clk) begin
    if (s1_framed && s1_pos >= 3'd3) begin
      write_bytes <= {s1_data, write_bytes[23:8]};
    end
  end

  assign write_value  = {s1_data, write_bytes};
  assign write_enable = access_write & s1_framed & (s1_pos == 3'd6);

  // --------------------------------------------------------------------------
  // Shadow set
  // --------------------------------------------------------------------------

  // No reset, so a ring reset never hands the core a cleared set
  always_ff @(posedge clk) begin
    if (write_enable) begin
      case (access_addr)
        ADDR_PIC_SIZE: begin
          shadow.width  <= write_value[12:0];
          shadow.height <= write_value[28:16];
        end
        ADDR_TILE_SPLIT:  shadow.tile_split           <= write_value[6:0];
        ADDR_REF_BASE_LO: shadow.ref_base[31:0]       <= write_value;
        ADDR_REF_BASE_HI: shadow.ref_base[39:32]      <= write_value[7:0];
        ADDR_H_RATIO:     shadow.h_ratio              <= write_value[16:0];
        ADDR_V_RATIO:     shadow.v_ratio              <= write_value[16:0];
        ADDR_OUT_SIZE_Y: begin
          shadow.out_width[0]  <= write_value[12:0];
          shadow.out_height[0] <= write_value[28:16];
        end
        ADDR_OUT_SIZE_C: begin
          shadow.out_width[1]  <= write_value[12:0];
          shadow.out_height[1] <= write_value[28:16];
        end
        ADDR_V_OFFSET_Y:  shadow.v_offset[0]          <= write_value[16:0];
        ADDR_V_OFFSET_C:  shadow.v_offset[1]          <= write_value[16:0];
        ADDR_H_POS_T0_Y:  shadow.h_pos[0][0]          <= write_value[26:0];
        ADDR_H_POS_T0_C:  shadow.h_pos[0][1]          <= write_value[26:0];
        ADDR_H_POS_T1_Y:  shadow.h_pos[1][0]          <= write_value[26:0];
        ADDR_H_POS_T1_C:  shadow.h_pos[1][1]          <= write_value[26:0];
        ADDR_H_COL_T1_Y:  shadow.h_col[0]             <= write_value[12:0];
        ADDR_H_COL_T1_C:  shadow.h_col[1]             <= write_value[12:0];
        ADDR_Y_BASE_LO:   shadow.plane_base[0][31:0]  <= write_value;
        ADDR_Y_BASE_HI:   shadow.plane_base[0][39:32] <= write_value[7:0];
        ADDR_CB_BASE_LO:  shadow.plane_base[1][31:0]  <= write_value;
        ADDR_CB_BASE_HI:  shadow.plane_base[1][39:32] <= write_value[7:0];
        ADDR_CR_BASE_LO:  shadow.plane_base[2][31:0]  <= write_value;
        ADDR_CR_BASE_HI:  shadow.plane_base[2][39:32] <= write_value[7:0];
        ADDR_Y_STRIDE:    shadow.plane_stride[0]      <= write_value[15:0];
        ADDR_CB_STRIDE:   shadow.plane_stride[1]      <= write_value[15:0];
        ADDR_CR_STRIDE:   shadow.plane_stride[2]      <= write_value[15:0];
        default: ;
      endcase

      // Only mapped phases are ever accepted, so the low bits index directly
      if (access_addr[13:5] == PAGE_H_COEF) begin
        shadow.h_coef[access_addr[PHASE_BITS-1:0]] <= write_value;
      end
      if (access_addr[13:5] == PAGE_V_COEF) begin
        shadow.v_coef[access_addr[PHASE_BITS-1:0]] <= write_value;
      end
    end
  end

  // --------------------------------------------------------------------------
  // Commit request
  // --------------------------------------------------------------------------

  always_ff @(posedge clk) begin
    if (rst) begin
      commit_req <= 1'b0;
    end else if (commit_ack_seen) begin
      commit_req <= 1'b0;
    end else if (write_enable && access_addr == ADDR_COMMIT && write_value[0]) begin
      commit_req <= 1'b1;
    end
  end

  // --------------------------------------------------------------------------
  // Status snapshot
  // --------------------------------------------------------------------------

  // The core loads snap_status as it raises snap_ack and holds it until it
  // sees snap_req low, through a reset of either side, so it is stable when
  // the synchronized acknowledge arrives. The core's side of the handshake
  // has no core reset, so snapshots go on while rst_n is low and show the
  // cleared counters.
  logic [31:0] status_pictures;
  logic [4:0]  status_sticky;
  logic [7:0]  status_dropped;
  logic [7:0]  status_rows;

  always_ff @(posedge clk) begin
    if (rst) begin
      snap_req        <= 1'b0;
      status_pictures <= 32'h0;
      status_sticky   <= 5'h00;
      status_dropped  <= 8'h00;
      status_rows     <= 8'h00;
    end else if (snap_req && snap_ack_seen) begin
      snap_req        <= 1'b0;
      status_pictures <= snap_status[31:0];
      status_sticky   <= snap_status[36:32];
      status_dropped  <= snap_status[47:40];
      status_rows     <= snap_status[55:48];
    end else if (!snap_req && !snap_ack_seen) begin
      snap_req        <= 1'b1;
    end
  end

  // --------------------------------------------------------------------------
  // Read data
  // --------------------------------------------------------------------------

  logic [31:0] read_value;
  logic [31:0] read_word;

  always_comb begin
    read_value = 32'h0;

    case (access_addr)
      ADDR_ID:          read_value = ID_VALUE;
      ADDR_COMMIT:      read_value[0] = commit_pending;
      ADDR_PICTURES:    read_value = status_pictures;
      ADDR_ERRORS:      read_value = {8'h00, status_rows, status_dropped, 3'b000, status_sticky};
      ADDR_PIC_SIZE: begin
        read_value[12:0]  = shadow.width;
        read_value[28:16] = shadow.height;
      end
      ADDR_TILE_SPLIT:  read_value[6:0]  = shadow.tile_split;
      ADDR_REF_BASE_LO: read_value       = shadow.ref_base[31:0];
      ADDR_REF_BASE_HI: read_value[7:0]  = shadow.ref_base[39:32];
      ADDR_H_RATIO:     read_value[16:0] = shadow.h_ratio;
      ADDR_V_RATIO:     read_value[16:0] = shadow.v_ratio;
      ADDR_OUT_SIZE_Y: begin
        read_value[12:0]  = shadow.out_width[0];
        read_value[28:16] = shadow.out_height[0];
      end
      ADDR_OUT_SIZE_C: begin
        read_value[12:0]  = shadow.out_width[1];
        read_value[28:16] = shadow.out_height[1];
      end
      ADDR_V_OFFSET_Y:  read_value[16:0] = shadow.v_offset[0];
      ADDR_V_OFFSET_C:  read_value[16:0] = shadow.v_offset[1];
      ADDR_H_POS_T0_Y:  read_value[26:0] = shadow.h_pos[0][0];
      ADDR_H_POS_T0_C:  read_value[26:0] = shadow.h_pos[0][1];
      ADDR_H_POS_T1_Y:  read_value[26:0] = shadow.h_pos[1][0];
      ADDR_H_POS_T1_C:  read_value[26:0] = shadow.h_pos[1][1];
      ADDR_H_COL_T1_Y:  read_value[12:0] = shadow.h_col[0];
      ADDR_H_COL_T1_C:  read_value[12:0] = shadow.h_col[1];
      ADDR_Y_BASE_LO:   read_value       = shadow.plane_base[0][31:0];
      ADDR_Y_BASE_HI:   read_value[7:0]  = shadow.plane_base[0][39:32];
      ADDR_CB_BASE_LO:  read_value       = shadow.plane_base[1][31:0];
      ADDR_CB_BASE_HI:  read_value[7:0]  = shadow.plane_base[1][39:32];
      ADDR_CR_BASE_LO:  read_value       = shadow.plane_base[2][31:0];
      ADDR_CR_BASE_HI:  read_value[7:0]  = shadow.plane_base[2][39:32];
      ADDR_Y_STRIDE:    read_value[15:0] = shadow.plane_stride[0];
      ADDR_CB_STRIDE:   read_value[15:0] = shadow.plane_stride[1];
      ADDR_CR_STRIDE:   read_value[15:0] = shadow.plane_stride[2];
      default: ;
    endcase

    if (access_addr[13:5] == PAGE_H_COEF) begin
      read_value = shadow.h_coef[access_addr[PHASE_BITS-1:0]];
    end
    if (access_addr[13:5] == PAGE_V_COEF) begin
      read_value = shadow.v_coef[access_addr[PHASE_BITS-1:0]];
    end
  end

  // The word is loaded while byte 2 passes and shifted out over bytes 3 to 6
  always_ff @(posedge clk) begin
    if (s1_framed && s1_pos == 3'd2) begin
      read_word <= read_value;
    end else if (s1_framed && s1_pos >= 3'd3) begin
      read_word <= {8'h00, read_word[31:8]};
    end
  end

  // --------------------------------------------------------------------------
  // Second stage
  // --------------------------------------------------------------------------

  logic [7:0] s2_next;
  logic [7:0] s2_data;
  logic       s2_valid;
  logic       s2_frame;

  always_comb begin
    s2_next = s1_data;

    if (s1_framed) begin
      if (s1_pos == 3'd0) begin
        s2_next = s1_data - 8'd1;
      end
      if (s1_pos == 3'd1) begin
        s2_next[6] = s1_data[6] | decide_ack;
      end
      if (s1_pos >= 3'd3 && access_read) begin
        s2_next = read_word[7:0];
      end
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      s2_data  <= 8'h00;
      s2_valid <= 1'b0;
      s2_frame <= 1'b0;
    end else begin
      s2_data  <= s2_next;
      s2_valid <= s1_valid;
      s2_frame <= s1_frame;
    end
  end

  // --------------------------------------------------------------------------
  // Outputs
  // --------------------------------------------------------------------------

  assign ring_o_data  = s2_data;
  assign ring_o_frame = s2_frame;
  assign ring_o_valid = s2_valid & rst_port_n;

endmodule
