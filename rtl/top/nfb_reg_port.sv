// Register port clock crossing

module nfb_reg_port (
  input  logic        reg_clk,
  input  logic        reg_rst_n,
  input  logic        answer_rst_n,
  input  logic        reg_req,
  input  logic        reg_write,
  input  logic [11:0] reg_addr,
  input  logic [31:0] reg_wdata,
  output logic        reg_ack,
  output logic [31:0] reg_rdata,
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_en,
  output logic        access_start,
  output logic        access_write,
  output logic [11:0] access_addr,
  output logic [31:0] access_wdata,
  input  logic        access_done,
  input  logic [31:0] access_rdata
);

  logic request;
  logic request_synced;
  logic done;
  logic done_synced;
  logic take;
  logic hold_clk;
  logic busy;
  logic acknowledge;
  logic rdata_load;
  logic rdata_clk;
  logic stale;

  // Hold the request level while the host holds reg_req
  // A new request waits until the previous done level has returned to 0, and none is taken in reset, so the held
  // access stays as it was while the reg_clk side is in reset.
  assign take = reg_rst_n && reg_req && !request && !done_synced;

  always_ff @(posedge reg_clk or negedge reg_rst_n) begin
    if (!reg_rst_n) begin
      request <= 1'b0;
    end else if (take) begin
      request <= 1'b1;
    end else if (!reg_req) begin
      request <= 1'b0;
    end
  end

  // Acknowledge while the access is done and still requested
  // answer_rst_n is asserted with either reset and released in reg_clk. rst_n thus clears the done synchronizer,
  // reg_ack and reg_rdata together with the clk side's done level and read data, so nothing that the clk domain
  // did before a reset is acknowledged. A request still held is performed again after the release.
  assign acknowledge = request && reg_req && done_synced;

  always_ff @(posedge reg_clk or negedge answer_rst_n) begin
    if (!answer_rst_n) begin
      reg_ack <= 1'b0;
    end else begin
      reg_ack <= acknowledge;
    end
  end

  // Load the read data as the acknowledge rises and clear it as the acknowledge falls
  // reg_rdata is 0 whenever reg_ack is low, so these are the only cycles in which it changes. The gate
  // stays open in reset, so that the flops take their reset value without an edge of reg_rst_n.
  assign rdata_load = acknowledge != reg_ack;

  nfb_clock_gate u_rdata_gate (
    .clk     (reg_clk),
    .enable  (!answer_rst_n || rdata_load),
    .scan_en (scan_en),
    .gclk    (rdata_clk)
  );

  always_ff @(posedge rdata_clk or negedge answer_rst_n) begin
    if (!answer_rst_n) begin
      reg_rdata <= '0;
    end else begin
      reg_rdata <= acknowledge ? access_rdata : '0;
    end
  end

  // Hold the access for the clk side
  // These flops change only while no request is outstanding, so the clk side reads them as qualified data.
  nfb_clock_gate u_hold_gate (
    .clk     (reg_clk),
    .enable  (take),
    .scan_en (scan_en),
    .gclk    (hold_clk)
  );

  always_ff @(posedge hold_clk) begin
    access_write <= reg_write;
    access_addr <= reg_addr;
    access_wdata <= reg_wdata;
  end

  // Cross the request level into clk
  nfb_sync2 u_request_sync (
    .clk   (clk),
    .rst_n (rst_n),
    .d     (request),
    .q     (request_synced)
  );

  // Start one access per request, hold done until the request falls
  // access_rdata stays stable from access_done until the next access, so reg_clk samples it as qualified
  // data. The request synchronizer also keeps the first access, and with it any slice configuration cycle,
  // out of the first four cycles after reset, while the partitions' own synchronizers may still release.
  // An access whose request falls before it finishes (reg_rst_n) is stale: it ends without a done level, so
  // that only an access of the request that is up now is answered.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      access_start <= 1'b0;
      busy <= 1'b0;
      stale <= 1'b0;
      done <= 1'b0;
    end else begin
      access_start <= request_synced && !busy && !done;
      if (request_synced && !busy && !done) begin
        busy <= 1'b1;
      end else if (access_done) begin
        busy <= 1'b0;
      end
      if (access_done) begin
        stale <= 1'b0;
      end else if (busy && !request_synced) begin
        stale <= 1'b1;
      end
      if (access_done) begin
        done <= request_synced && !stale;
      end else if (!request_synced) begin
        done <= 1'b0;
      end
    end
  end

  // Cross the done level back into reg_clk
  nfb_sync2 u_done_sync (
    .clk   (reg_clk),
    .rst_n (answer_rst_n),
    .d     (done),
    .q     (done_synced)
  );

endmodule
