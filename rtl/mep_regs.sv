module mep_regs #(
  parameter int LANES = 64
) (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        axi_up,

  input  logic        req,
  input  logic        req_write,
  input  logic [13:0] req_addr,
  input  logic [31:0] req_wdata,
  output logic        ack,
  output logic [31:0] rsp_rdata,

  output logic [3:0]  slot,
  output logic [8:0]  lag_lo,
  output logic [8:0]  lag_hi,
  output logic [63:0] threshold,
  output logic [13:0] track_gate,
  output logic [31:0] seconds_next,
  output logic        seconds_load,
  input  logic [31:0] seconds,
  input  logic        time_valid,
  input  logic        load_pending,
  input  logic        pps,
  input  logic [31:0] field_count,
  input  logic        overrun_event,
  input  logic        dropped_field_event,
  input  logic        dropped_record_event,
  input  logic [15:0] segment_cycles,

  output logic        hr_req,
  output logic [9:0]  hr_addr,
  input  logic        hr_ack,
  input  logic [63:0] hr_data
);

  localparam int PASSES = (512 + LANES - 1) / LANES;
  localparam int STRIDE = (832 * PASSES + 9660 - 1) / 9660;

  localparam logic [31:0] ID_VALUE     = 32'h4D45_5031;
  localparam logic [31:0] CONFIG_VALUE = {8'd0, 8'(STRIDE), 8'(PASSES), 8'(LANES)};

  localparam logic [11:0] ADDR_ID              = 12'h000;
  localparam logic [11:0] ADDR_CONFIG          = 12'h001;
  localparam logic [11:0] ADDR_SLOT            = 12'h002;
  localparam logic [11:0] ADDR_LAG_WINDOW      = 12'h003;
  localparam logic [11:0] ADDR_THRESHOLD_LO    = 12'h004;
  localparam logic [11:0] ADDR_THRESHOLD_HI    = 12'h005;
  localparam logic [11:0] ADDR_TRACK_GATE      = 12'h006;
  localparam logic [11:0] ADDR_SECONDS_NEXT    = 12'h007;
  localparam logic [11:0] ADDR_STATUS          = 12'h008;
  localparam logic [11:0] ADDR_FIELD_COUNT     = 12'h009;
  localparam logic [11:0] ADDR_DROPPED_FIELDS  = 12'h00A;
  localparam logic [11:0] ADDR_DROPPED_RECORDS = 12'h00B;
  localparam logic [11:0] ADDR_SECONDS         = 12'h00C;
  localparam logic [11:0] ADDR_SEGMENT_CYCLES  = 12'h00D;

  typedef enum logic [1:0] {
    IDLE,
    HISTORY,
    DONE
  } state_t;

  state_t      state;
  logic        req_sync;
  logic        history_busy;
  logic        overrun;
  logic        pps_seen;
  logic [31:0] dropped_fields;
  logic [31:0] dropped_records;
  logic [31:0] history_high;
  logic        start;
  logic [11:0] word;
  logic        history_access;
  logic [31:0] read_value;
  logic        write_status;
  logic        unused;

  mep_sync u_req_sync (
    .clk   (clk),
    .rst_n (rst_n),
    .d     (req),
    .q     (req_sync)
  );

  // the request fields are stable for at least one core cycle before the
  // synchronized request rises, and are only read from then on
  assign start          = axi_up & req_sync & (state == IDLE) & ~history_busy;
  assign word           = req_addr[13:2];
  assign history_access = req_addr[13];
  assign unused         = ^req_addr[1:0];

  // register read mux
  always_comb begin
    case (word)
      ADDR_ID:              read_value = ID_VALUE;
      ADDR_CONFIG:          read_value = CONFIG_VALUE;
      ADDR_SLOT:            read_value = {28'd0, slot};
      ADDR_LAG_WINDOW:      read_value = {7'd0, lag_hi, 7'd0, lag_lo};
      ADDR_THRESHOLD_LO:    read_value = threshold[31:0];
      ADDR_THRESHOLD_HI:    read_value = threshold[63:32];
      ADDR_TRACK_GATE:      read_value = {18'd0, track_gate};
      ADDR_SECONDS_NEXT:    read_value = seconds_next;
      ADDR_STATUS:          read_value = {28'd0, pps_seen, load_pending, time_valid, overrun};
      ADDR_FIELD_COUNT:     read_value = field_count;
      ADDR_DROPPED_FIELDS:  read_value = dropped_fields;
      ADDR_DROPPED_RECORDS: read_value = dropped_records;
      ADDR_SECONDS:         read_value = seconds;
      ADDR_SEGMENT_CYCLES:  read_value = {16'd0, segment_cycles};
      default:              read_value = 32'd0;
    endcase
  end

  // access sequencing
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      state        <= IDLE;
      ack          <= 1'b0;
      hr_req       <= 1'b0;
      history_busy <= 1'b0;
    end else begin
      hr_req <= 1'b0;
      if (hr_ack) begin
        history_busy <= 1'b0;
      end

      if (!axi_up) begin
        state <= IDLE;
        ack   <= 1'b0;
      end else begin
        case (state)
          IDLE: begin
            if (start) begin
              if (!req_write && history_access && !req_addr[2]) begin
                hr_req       <= 1'b1;
                history_busy <= 1'b1;
                state        <= HISTORY;
              end else begin
                ack   <= 1'b1;
                state <= DONE;
              end
            end
          end

          HISTORY: begin
            if (hr_ack) begin
              ack   <= 1'b1;
              state <= DONE;
            end
          end

          default: begin
            if (!req_sync) begin
              ack   <= 1'b0;
              state <= IDLE;
            end
          end
        endcase
      end
    end
  end

  // a low-word read keeps the high half of its entry for the high-word read
  always_ff @(posedge clk) begin
    if (start && !req_write) begin
      if (!history_access) begin
        rsp_rdata <= read_value;
      end else if (req_addr[2]) begin
        rsp_rdata <= history_high;
      end
    end
    if (hr_ack) begin
      history_high  <= hr_data[63:32];
      rsp_rdata     <= hr_data[31:0];
    end
    if (start) begin
      hr_addr <= req_addr[12:3];
    end
  end

  // writable registers
  assign write_status = start & req_write & ~history_access & (word == ADDR_STATUS);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      slot         <= 4'd0;
      lag_lo       <= 9'd0;
      lag_hi       <= 9'd511;
      threshold    <= 64'd0;
      track_gate   <= 14'd16;
      seconds_next <= 32'd0;
      seconds_load <= 1'b0;
    end else begin
      seconds_load <= 1'b0;
      if (start && req_write && !history_access) begin
        case (word)
          ADDR_SLOT: begin
            slot <= req_wdata[3:0];
          end
          ADDR_LAG_WINDOW: begin
            lag_lo <= req_wdata[8:0];
            lag_hi <= req_wdata[24:16];
          end
          ADDR_THRESHOLD_LO: begin
            threshold[31:0] <= req_wdata;
          end
          ADDR_THRESHOLD_HI: begin
            threshold[63:32] <= req_wdata;
          end
          ADDR_TRACK_GATE: begin
            track_gate <= req_wdata[13:0];
          end
          ADDR_SECONDS_NEXT: begin
            seconds_next <= req_wdata;
            seconds_load <= 1'b1;
          end
          default: begin
          end
        endcase
      end
    end
  end

  // status and counters, a new event wins over a clear in the same cycle
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      overrun         <= 1'b0;
      pps_seen        <= 1'b0;
      dropped_fields  <= 32'd0;
      dropped_records <= 32'd0;
    end else begin
      if (overrun_event) begin
        overrun <= 1'b1;
      end else if (write_status && req_wdata[0]) begin
        overrun <= 1'b0;
      end
      if (pps) begin
        pps_seen <= 1'b1;
      end else if (write_status && req_wdata[3]) begin
        pps_seen <= 1'b0;
      end
      if (dropped_field_event) begin
        dropped_fields <= dropped_fields + 32'd1;
      end
      if (dropped_record_event) begin
        dropped_records <= dropped_records + 32'd1;
      end
    end
  end

endmodule
