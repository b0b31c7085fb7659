// AHB-Lite master, a one-slave bus and the slave's response rules

localparam logic [1:0] TRANS_IDLE = 2'b00;
localparam logic [1:0] TRANS_BUSY = 2'b01;
localparam logic [1:0] TRANS_NONSEQ = 2'b10;
localparam logic [1:0] TRANS_SEQ = 2'b11;

typedef enum int {
  AHB_OKAY,
  AHB_ERROR,
  AHB_ABORTED
} ahb_status_t;

typedef struct packed {
  logic sel;
  logic [1:0] trans;
  logic write;
  logic [11:0] address;
  logic [2:0] size;
  logic [31:0] wdata;
  logic [7:0] other_waits;
} ahb_request_t;

logic data_phase_ours;
logic [1:0] data_phase_trans;
logic other_slave_wait;
bit error_first_seen;
bit bus_checks_on;
int wait_states_min;
int wait_states_max;
int okay_transfers;
bit ahb_busy;

// hready of a bus with this slave and a default slave, which can insert waits of its own
assign hready = data_phase_ours ? hreadyout : !other_slave_wait;

function automatic void initialise_ahb();
  hsel = 0;
  haddr = 0;
  htrans = TRANS_IDLE;
  hwrite = 0;
  hsize = 0;
  hwdata = 0;
  data_phase_ours = 0;
  data_phase_trans = TRANS_IDLE;
  other_slave_wait = 0;
  error_first_seen = 0;
  bus_checks_on = 0;
  wait_states_min = 1000;
  wait_states_max = 0;
  okay_transfers = 0;
  ahb_busy = 0;
endfunction

// data phase owner and response checks
always @(posedge hclk or negedge hresetn) begin
  if (!hresetn) begin
    data_phase_ours <= 1'b0;
    data_phase_trans <= TRANS_IDLE;
    error_first_seen = 0;
  end else begin
    if (bus_checks_on && data_phase_ours) begin
      if (error_first_seen && !(hresp && hreadyout)) fail("ERROR response without its second cycle");
      if (!error_first_seen && hresp && hreadyout) fail("ERROR response without its first cycle");
      if (!data_phase_trans[1] && !(hreadyout && !hresp)) fail("IDLE or BUSY transfer without a zero-wait OKAY");
      error_first_seen = hresp && !hreadyout;
    end else begin
      error_first_seen = 0;
    end
    if (hready) begin
      data_phase_ours <= hsel;
      data_phase_trans <= htrans;
    end
  end
end

function automatic ahb_request_t ahb_request(logic write, logic [11:0] address, logic [31:0] wdata = 0,
                                             logic [2:0] size = 3'd2, logic [1:0] trans = TRANS_NONSEQ,
                                             logic sel = 1'b1, logic [7:0] other_waits = 0);
  ahb_request_t request;
  request.sel = sel;
  request.trans = trans;
  request.write = write;
  request.address = address;
  request.size = size;
  request.wdata = wdata;
  request.other_waits = other_waits;
  return request;
endfunction

// The master drives its outputs just after the edge; a task of the initial process cannot use a
// non-blocking assignment, which Verilator turns into a blocking one there.
localparam real DRIVE_DELAY_NS = 0.001;

function automatic void ahb_present(ahb_request_t request);
  hsel = request.sel;
  htrans = request.trans;
  haddr = request.address;
  hwrite = request.write;
  hsize = request.size;
endfunction

function automatic void ahb_idle();
  hsel = 1'b0;
  htrans = TRANS_IDLE;
  hwrite = 1'b0;
endfunction

// Runs requests back to back, each address phase in the data phase of the one before
task automatic ahb_run(input ahb_request_t requests[$], output ahb_status_t status[$], output logic [31:0] read_data[$]);
  int next;
  int in_data;
  int waits;
  int other_left;

  status.delete();
  read_data.delete();
  if (requests.size() == 0) return;
  next = 0;
  in_data = -1;
  waits = 0;
  other_left = 0;
  ahb_busy = 1;
  #(DRIVE_DELAY_NS);
  ahb_present(requests[0]);

  forever begin
    @(posedge hclk);
    if (!hresetn) begin
      #(DRIVE_DELAY_NS);
      ahb_idle();
      other_slave_wait = 1'b0;
      while (status.size() < requests.size()) begin
        status.push_back(AHB_ABORTED);
        read_data.push_back(32'h0);
      end
      ahb_busy = 0;
      return;
    end

    if (hready) begin
      // data phase ends and the next address phase is taken at this edge
      if (in_data >= 0) begin
        status.push_back(hresp ? AHB_ERROR : AHB_OKAY);
        read_data.push_back(hrdata);
        if (requests[in_data].sel && requests[in_data].trans[1] && !hresp) begin
          okay_transfers++;
          if (waits < wait_states_min) wait_states_min = waits;
          if (waits > wait_states_max) wait_states_max = waits;
        end
      end
      if (next >= requests.size()) break;
      in_data = next;
      next++;
      #(DRIVE_DELAY_NS);
      hwdata = requests[in_data].wdata;
      if (!requests[in_data].sel && requests[in_data].other_waits > 0) begin
        other_slave_wait = 1'b1;
        other_left = int'(requests[in_data].other_waits);
      end
      if (next < requests.size()) ahb_present(requests[next]);
      else ahb_idle();
      waits = 0;
    end else begin
      waits++;
      if (other_left > 0) begin
        other_left--;
        if (other_left == 0) begin
          #(DRIVE_DELAY_NS);
          other_slave_wait = 1'b0;
        end
      end
      if (waits > 400) begin
        fail($sformatf("AHB transfer to %03h never completes", requests[in_data >= 0 ? in_data : 0].address));
        #(DRIVE_DELAY_NS);
        ahb_idle();
        while (status.size() < requests.size()) begin
          status.push_back(AHB_ABORTED);
          read_data.push_back(32'h0);
        end
        ahb_busy = 0;
        return;
      end
    end
  end
  ahb_busy = 0;
endtask

// One process runs every transfer, so that the master's code stands once in the compiled bench
ahb_request_t server_requests[$];
ahb_status_t server_status[$];
logic [31:0] server_data[$];
bit server_go;
bit server_done;
bit server_single;
ahb_request_t server_request;

initial begin
  server_go = 0;
  server_done = 0;
  forever begin
    wait (server_go);
    server_go = 0;
    if (server_single) begin
      server_requests.delete();
      server_requests.push_back(server_request);
    end
    ahb_run(server_requests, server_status, server_data);
    server_done = 1;
  end
end

task automatic ahb_call(input ahb_request_t requests[$], output ahb_status_t status[$], output logic [31:0] read_data[$]);
  server_requests = requests;
  server_single = 0;
  server_done = 0;
  server_go = 1;
  wait (server_done);
  status = server_status;
  read_data = server_data;
endtask

task automatic ahb_single(input logic write, input logic [11:0] address, input logic [31:0] data, input logic [2:0] size,
                          output logic [31:0] read_data, output ahb_status_t status);
  server_request.sel = 1'b1;
  server_request.trans = TRANS_NONSEQ;
  server_request.write = write;
  server_request.address = address;
  server_request.size = size;
  server_request.wdata = data;
  server_request.other_waits = 0;
  server_single = 1;
  server_done = 0;
  server_go = 1;
  wait (server_done);
  status = server_status[0];
  read_data = server_data[0];
endtask

task automatic ahb_write(input logic [11:0] address, input logic [31:0] data, output ahb_status_t status,
                         input logic [2:0] size = 3'd2);
  logic [31:0] read_data;
  ahb_single(1'b1, address, data, size, read_data, status);
endtask

task automatic ahb_read(input logic [11:0] address, output logic [31:0] data, output ahb_status_t status,
                        input logic [2:0] size = 3'd2);
  ahb_single(1'b0, address, 32'h0, size, data, status);
endtask

function automatic string status_text(ahb_status_t status);
  case (status)
    AHB_OKAY: return "OKAY";
    AHB_ERROR: return "ERROR";
    default: return "aborted";
  endcase
endfunction
