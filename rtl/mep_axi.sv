module mep_axi (
  input  logic        axi_clk,
  input  logic        rst_n,
  input  logic        core_up,

  input  logic        s_axi_awvalid,
  output logic        s_axi_awready,
  input  logic [13:0] s_axi_awaddr,
  input  logic [2:0]  s_axi_awprot,
  input  logic        s_axi_wvalid,
  output logic        s_axi_wready,
  input  logic [31:0] s_axi_wdata,
  input  logic [3:0]  s_axi_wstrb,
  output logic        s_axi_bvalid,
  input  logic        s_axi_bready,
  output logic [1:0]  s_axi_bresp,
  input  logic        s_axi_arvalid,
  output logic        s_axi_arready,
  input  logic [13:0] s_axi_araddr,
  input  logic [2:0]  s_axi_arprot,
  output logic        s_axi_rvalid,
  input  logic        s_axi_rready,
  output logic [31:0] s_axi_rdata,
  output logic [1:0]  s_axi_rresp,

  output logic        req,
  output logic        req_write,
  output logic [13:0] req_addr,
  output logic [31:0] req_wdata,
  input  logic        ack,
  input  logic [31:0] rsp_rdata
);

  localparam logic [1:0] OKAY   = 2'b00;
  localparam logic [1:0] SLVERR = 2'b10;

  typedef enum logic [1:0] {
    IDLE,
    ACCEPT,
    WAIT_ACK,
    RESPOND
  } state_t;

  state_t state;
  logic   write_ready;
  logic   read_ready;
  logic   ack_sync;
  logic   write_start;
  logic   read_start;

  mep_sync u_ack_sync (
    .clk   (axi_clk),
    .rst_n (rst_n),
    .d     (ack),
    .q     (ack_sync)
  );

  // one transfer at a time, a write before a read that arrives with it
  assign write_start = s_axi_awvalid & s_axi_wvalid;
  assign read_start  = s_axi_arvalid & ~write_start;

  // ready pulses are masked at once when the core drops into reset
  assign s_axi_awready = write_ready & core_up;
  assign s_axi_wready  = write_ready & core_up;
  assign s_axi_arready = read_ready & core_up;

  always_ff @(posedge axi_clk or negedge rst_n) begin
    if (!rst_n) begin
      state        <= IDLE;
      write_ready  <= 1'b0;
      read_ready   <= 1'b0;
      req          <= 1'b0;
      s_axi_bvalid <= 1'b0;
      s_axi_bresp  <= OKAY;
      s_axi_rvalid <= 1'b0;
      s_axi_rresp  <= OKAY;
      s_axi_rdata  <= '0;
    end else begin
      case (state)
        IDLE: begin
          if (core_up && !ack_sync && (write_start || read_start)) begin
            write_ready <= write_start;
            read_ready  <= read_start;
            state       <= ACCEPT;
          end
        end

        ACCEPT: begin
          write_ready <= 1'b0;
          read_ready  <= 1'b0;
          if (core_up) begin
            req   <= 1'b1;
            state <= WAIT_ACK;
          end else begin
            state <= IDLE;
          end
        end

        WAIT_ACK: begin
          if (!core_up) begin
            req <= 1'b0;
            if (req_write) begin
              s_axi_bvalid <= 1'b1;
              s_axi_bresp  <= SLVERR;
            end else begin
              s_axi_rvalid <= 1'b1;
              s_axi_rresp  <= SLVERR;
              s_axi_rdata  <= '0;
            end
            state <= RESPOND;
          end else if (ack_sync) begin
            req <= 1'b0;
            if (req_write) begin
              s_axi_bvalid <= 1'b1;
              s_axi_bresp  <= OKAY;
            end else begin
              s_axi_rvalid <= 1'b1;
              s_axi_rresp  <= OKAY;
              s_axi_rdata  <= rsp_rdata;
            end
            state <= RESPOND;
          end
        end

        default: begin
          if (s_axi_bvalid && s_axi_bready) begin
            s_axi_bvalid <= 1'b0;
            state        <= IDLE;
          end
          if (s_axi_rvalid && s_axi_rready) begin
            s_axi_rvalid <= 1'b0;
            state        <= IDLE;
          end
        end
      endcase
    end
  end

  // no reset on the request fields, so an AXI reset never changes them
  // while the core may still be sampling them
  always_ff @(posedge axi_clk) begin
    if (state == ACCEPT && core_up) begin
      req_write <= write_ready;
      req_addr  <= write_ready ? s_axi_awaddr : s_axi_araddr;
      req_wdata <= s_axi_wdata;
    end
  end

  logic unused;
  assign unused = ^{s_axi_awprot, s_axi_arprot, s_axi_wstrb};

endmodule
