module register_file
  import knn_pkg::*;
#(
  parameter logic [23:0] DEFAULT_PASS_BUDGET = 24'd564000,
  parameter logic [15:0] DEFAULT_CENSUS_SCALE = 16'd1740,
  parameter logic [19:0] DEFAULT_CENSUS_LIMIT = 20'd49152,
  parameter logic [19:0] DEFAULT_RAISE_LIMIT = 20'd675000,
  parameter logic [19:0] DEFAULT_CUTOFF_LIMIT = 20'd735000,
  parameter logic [16:0] DEFAULT_TAIL_RAISE_LIMIT = 17'd30000,
  parameter logic [16:0] DEFAULT_TAIL_LIMIT = 17'd66000,
  parameter logic [16:0] DEFAULT_TAIL_PACE_LIMIT = 17'd32768
) (
  input  logic clock,
  input  logic reset,

  input  logic request_valid,
  input  logic [3:0] request_tag,
  input  logic [31:0] request_errors,
  input  logic request_write,
  input  logic [15:0] request_address,
  input  logic [31:0] request_data,
  output logic response_valid,
  output logic [3:0] response_tag,
  output logic [31:0] response_data,
  input  logic response_busy,

  output logic [5:0] reset_request,

  output logic job_write,
  output logic [7:0] job_word,
  output pass_parameters_t pass_settings,
  input  logic job_running,
  input  logic [2:0] jobs_queued,
  input  logic [31:0] jobs_refused,
  input  logic [31:0] pass_sequence,
  input  logic [7:0] last_job,
  input  logic [31:0] results_dropped,
  input  logic [15:0] matched_queries,
  input  logic [15:0] full_queries,
  input  logic [18:0] neighbor_pairs,
  input  logic [31:0] match_sequence,
  input  logic [15:0] raised_records,
  input  logic [15:0] unsearched_records,

  input  scan_status_t scan_status,
  /* verilator lint_off UNUSEDSIGNAL */
  // The commit times are kept in full by the scan store, and the registers show
  // the low word. Receive clock losses are counted here from clock_present, so
  // the ports leave their own count unused.
  input  logic [63:0] commit_time_a,
  input  logic [63:0] commit_time_b,
  input  port_counters_t port_a_counters,
  input  port_counters_t port_b_counters,
  /* verilator lint_on UNUSEDSIGNAL */
  input  logic keyframe_valid,
  input  logic [3:0] voxel_shift,
  input  logic [12:0] keyframe_voxels,
  input  logic [1:0] clock_present,
  output port_config_t port_a_config,
  output port_config_t port_b_config,

  output logic [63:0] time_now,

  output logic mdc,
  output logic mdio_out,
  output logic mdio_oe,
  input  logic mdio_in,
  output logic [1:0] phy_reset_n
);

  localparam logic [31:0] DESIGN_ID = 32'h4B4E4E31;
  localparam logic [31:0] DESIGN_VERSION = 32'h0001_0005;
  localparam logic [31:0] UNDEFINED = 32'hDEAD_BEEF;

  localparam logic [15:0] ADDRESS_ID = 16'h0000;
  localparam logic [15:0] ADDRESS_VERSION = 16'h0001;
  localparam logic [15:0] ADDRESS_STATUS = 16'h0002;
  localparam logic [15:0] ADDRESS_RESET_CONTROL = 16'h0003;
  localparam logic [15:0] ADDRESS_JOB = 16'h0004;
  localparam logic [15:0] ADDRESS_JOBS_REFUSED = 16'h0005;
  localparam logic [15:0] ADDRESS_PASS_SEQUENCE = 16'h0006;
  localparam logic [15:0] ADDRESS_LAST_JOB = 16'h0007;
  localparam logic [15:0] ADDRESS_TIME_LO = 16'h0008;
  localparam logic [15:0] ADDRESS_TIME_HI = 16'h0009;
  localparam logic [15:0] ADDRESS_BRIDGE_ERRORS = 16'h000A;
  localparam logic [15:0] ADDRESS_RESULTS_DROPPED = 16'h000B;
  localparam logic [15:0] ADDRESS_R00 = 16'h0010;
  localparam logic [15:0] ADDRESS_R22 = 16'h0018;
  localparam logic [15:0] ADDRESS_TX = 16'h0019;
  localparam logic [15:0] ADDRESS_TZ = 16'h001B;
  localparam logic [15:0] ADDRESS_MATCH_LIMIT = 16'h001C;
  localparam logic [15:0] ADDRESS_CAP_MIN_RUNG = 16'h0020;
  localparam logic [15:0] ADDRESS_PASS_BUDGET = 16'h0021;
  localparam logic [15:0] ADDRESS_CENSUS_SCALE = 16'h0022;
  localparam logic [15:0] ADDRESS_KEYFRAME = 16'h0023;
  localparam logic [15:0] ADDRESS_SEARCH_FILL = 16'h0024;
  localparam logic [15:0] ADDRESS_FILL_LEVEL = 16'h0025;
  localparam logic [15:0] ADDRESS_COMMIT_TIME_A = 16'h0026;
  localparam logic [15:0] ADDRESS_COMMIT_TIME_B = 16'h0027;
  localparam logic [15:0] ADDRESS_RAISE_LIMIT = 16'h0028;
  localparam logic [15:0] ADDRESS_CUTOFF_LIMIT = 16'h0029;
  localparam logic [15:0] ADDRESS_CENSUS_LIMIT = 16'h002A;
  localparam logic [15:0] ADDRESS_TAIL_RAISE_LIMIT = 16'h002B;
  localparam logic [15:0] ADDRESS_TAIL_LIMIT = 16'h002C;
  localparam logic [15:0] ADDRESS_TAIL_PACE_LIMIT = 16'h002D;
  localparam logic [15:0] ADDRESS_PORT_A = 16'h0030;
  localparam logic [15:0] ADDRESS_PORT_B = 16'h0040;
  localparam logic [15:0] ADDRESS_MDIO_COMMAND = 16'h0050;
  localparam logic [15:0] ADDRESS_MDIO_STATUS = 16'h0051;
  localparam logic [15:0] ADDRESS_PHY_RESET = 16'h0052;
  localparam logic [15:0] ADDRESS_MATCHED_QUERIES = 16'h0060;
  localparam logic [15:0] ADDRESS_FULL_QUERIES = 16'h0061;
  localparam logic [15:0] ADDRESS_NEIGHBOR_PAIRS = 16'h0062;
  localparam logic [15:0] ADDRESS_MATCH_SEQUENCE = 16'h0063;
  localparam logic [15:0] ADDRESS_BOUND_RECORDS = 16'h0064;

  localparam logic [15:0] PORT_MAC_HI = 16'h0;
  localparam logic [15:0] PORT_MAC_LO = 16'h1;
  localparam logic [15:0] PORT_IP = 16'h2;
  localparam logic [15:0] PORT_UDP = 16'h3;

  // time
  logic [31:0] time_high_latched;

  // receive clock losses
  logic [31:0] clock_losses [2];
  logic [1:0] clock_present_previous;

  always_ff @(posedge clock or posedge reset) begin
    if (reset) begin
      clock_present_previous <= '0;
      clock_losses[0] <= '0;
      clock_losses[1] <= '0;
    end else begin
      clock_present_previous <= clock_present;
      for (int i = 0; i < 2; i++)
        if (clock_present_previous[i] && !clock_present[i]) clock_losses[i] <= clock_losses[i] + 1'b1;
    end
  end

  always_ff @(posedge clock or posedge reset)
    if (reset) time_now <= '0;
    else time_now <= time_now + 1'b1;

  // pending request
  logic pending;
  logic [3:0] pending_tag;
  logic pending_write;
  logic [15:0] pending_address;
  logic [31:0] pending_data;
  logic execute;
  logic [31:0] bridge_errors;

  logic reading;
  logic settled;

  // A request waits a cycle after it arrives, so that the port words are
  // selected by its address a cycle before they are held.
  assign execute = pending && settled && !reading && !response_busy && !response_valid;

  always_ff @(posedge clock or posedge reset) begin
    if (reset) begin
      pending <= 1'b0;
      settled <= 1'b0;
      bridge_errors <= '0;
    end else begin
      settled <= pending && !execute;
      if (request_valid) begin
        pending <= 1'b1;
        bridge_errors <= bridge_errors + request_errors;
      end else if (execute) begin
        pending <= 1'b0;
      end
    end
  end

  always_ff @(posedge clock)
    if (request_valid) begin
      pending_tag <= request_tag;
      pending_write <= request_write;
      pending_address <= request_address;
      pending_data <= request_data;
    end

  // writable registers
  logic signed [17:0] rotation [9];
  logic signed [15:0] translation [3];
  logic [2:0] cap_min_rung;
  logic [23:0] pass_budget;
  logic [15:0] census_scale;
  logic match_enable;
  logic [15:0] match_distance;
  logic [19:0] census_limit;
  logic [19:0] raise_limit;
  logic [19:0] cutoff_limit;
  logic [16:0] tail_raise_limit;
  logic [16:0] tail_limit;
  logic [16:0] tail_pace_limit;
  logic [1:0] phy_reset;
  logic [5:0] reset_pending;
  logic reset_armed;
  logic mdio_start;
  logic mdio_busy;
  logic [15:0] mdio_read_data;
  logic [4:0] mdio_register;
  logic [4:0] mdio_phy;
  logic mdio_read;
  logic [15:0] mdio_write_data;
  logic write_now;

  assign write_now = execute && pending_write;

  // The transform registers lie by the transform, far from the bus, so their writes are decoded a cycle
  // ahead. Job writes wait as long, so a job still sees every transform write made before it.
  logic rotation_write;
  logic translation_write;
  logic job_strobe;
  logic [3:0] setting_index;
  logic [17:0] setting_data;

  always_ff @(posedge clock or posedge reset) begin
    if (reset) begin
      rotation_write <= 1'b0;
      translation_write <= 1'b0;
      job_strobe <= 1'b0;
    end else begin
      rotation_write <= write_now && pending_address >= ADDRESS_R00 && pending_address <= ADDRESS_R22;
      translation_write <= write_now && pending_address >= ADDRESS_TX && pending_address <= ADDRESS_TZ;
      job_strobe <= write_now && pending_address == ADDRESS_JOB;
    end
  end

  always_ff @(posedge clock) begin
    setting_index <= pending_address >= ADDRESS_TX ? 4'(pending_address[3:0] - ADDRESS_TX[3:0])
                                                   : pending_address[3:0];
    setting_data <= pending_data[17:0];
  end

  always_ff @(posedge clock or posedge reset) begin
    if (reset) begin
      for (int i = 0; i < 9; i++) rotation[i] <= (i % 4 == 0) ? 18'sh10000 : '0;
      for (int i = 0; i < 3; i++) translation[i] <= '0;
      cap_min_rung <= '0;
      pass_budget <= DEFAULT_PASS_BUDGET;
      census_scale <= DEFAULT_CENSUS_SCALE;
      match_enable <= 1'b0;
      match_distance <= '0;
      census_limit <= DEFAULT_CENSUS_LIMIT;
      raise_limit <= DEFAULT_RAISE_LIMIT;
      cutoff_limit <= DEFAULT_CUTOFF_LIMIT;
      tail_raise_limit <= DEFAULT_TAIL_RAISE_LIMIT;
      tail_limit <= DEFAULT_TAIL_LIMIT;
      tail_pace_limit <= DEFAULT_TAIL_PACE_LIMIT;
      port_a_config <= {48'h024B_4E4E_0001, 32'hC0A8_0A02, 16'h1CE8};
      port_b_config <= {48'h024B_4E4E_0002, 32'hC0A8_0B02, 16'h1CE8};
      phy_reset <= '0;
      job_write <= 1'b0;
      job_word <= '0;
      mdio_start <= 1'b0;
      mdio_register <= '0;
      mdio_phy <= '0;
      mdio_read <= 1'b0;
      mdio_write_data <= '0;
    end else begin
      mdio_start <= 1'b0;

      job_write <= job_strobe;
      job_word <= setting_data[7:0];
      if (rotation_write) rotation[setting_index] <= setting_data;
      if (translation_write) translation[setting_index[1:0]] <= setting_data[15:0];

      if (write_now) begin
        case (pending_address)
          ADDRESS_CAP_MIN_RUNG: cap_min_rung <= pending_data[2:0];
          ADDRESS_PASS_BUDGET: pass_budget <= pending_data[23:0];
          ADDRESS_CENSUS_SCALE: census_scale <= pending_data[15:0];
          ADDRESS_MATCH_LIMIT: {match_enable, match_distance} <= pending_data[16:0];
          ADDRESS_RAISE_LIMIT: raise_limit <= pending_data[19:0];
          ADDRESS_CUTOFF_LIMIT: cutoff_limit <= pending_data[19:0];
          ADDRESS_CENSUS_LIMIT: census_limit <= pending_data[19:0];
          ADDRESS_TAIL_RAISE_LIMIT: tail_raise_limit <= pending_data[16:0];
          ADDRESS_TAIL_LIMIT: tail_limit <= pending_data[16:0];
          ADDRESS_TAIL_PACE_LIMIT: tail_pace_limit <= pending_data[16:0];
          ADDRESS_PORT_A + PORT_MAC_HI: port_a_config.mac[47:32] <= pending_data[15:0];
          ADDRESS_PORT_A + PORT_MAC_LO: port_a_config.mac[31:0] <= pending_data;
          ADDRESS_PORT_A + PORT_IP: port_a_config.ip <= pending_data;
          ADDRESS_PORT_A + PORT_UDP: port_a_config.udp_port <= pending_data[15:0];
          ADDRESS_PORT_B + PORT_MAC_HI: port_b_config.mac[47:32] <= pending_data[15:0];
          ADDRESS_PORT_B + PORT_MAC_LO: port_b_config.mac[31:0] <= pending_data;
          ADDRESS_PORT_B + PORT_IP: port_b_config.ip <= pending_data;
          ADDRESS_PORT_B + PORT_UDP: port_b_config.udp_port <= pending_data[15:0];
          ADDRESS_MDIO_COMMAND: begin
            mdio_start <= 1'b1;
            mdio_register <= pending_data[4:0];
            mdio_phy <= pending_data[9:5];
            mdio_read <= pending_data[10];
            mdio_write_data <= pending_data[31:16];
          end
          ADDRESS_PHY_RESET: phy_reset <= pending_data[1:0];
          default: ;
        endcase
      end
    end
  end

  always_comb begin
    pass_settings = '0;
    pass_settings.r00 = rotation[0];
    pass_settings.r01 = rotation[1];
    pass_settings.r02 = rotation[2];
    pass_settings.r10 = rotation[3];
    pass_settings.r11 = rotation[4];
    pass_settings.r12 = rotation[5];
    pass_settings.r20 = rotation[6];
    pass_settings.r21 = rotation[7];
    pass_settings.r22 = rotation[8];
    pass_settings.tx = translation[0];
    pass_settings.ty = translation[1];
    pass_settings.tz = translation[2];
    pass_settings.cap_min_rung = cap_min_rung;
    pass_settings.pass_budget = pass_budget;
    pass_settings.census_scale = census_scale;
    pass_settings.match_enable = match_enable;
    pass_settings.match_distance = match_distance;
    pass_settings.census_limit = census_limit;
    pass_settings.raise_limit = raise_limit;
    pass_settings.cutoff_limit = cutoff_limit;
    pass_settings.tail_raise_limit = tail_raise_limit;
    pass_settings.tail_limit = tail_limit;
    pass_settings.tail_pace_limit = tail_pace_limit;
  end

  always_ff @(posedge clock or posedge reset)
    if (reset) phy_reset_n <= '1;
    else phy_reset_n <= ~phy_reset;

  // read values
  logic [31:0] status_word;
  logic [31:0] group_value [7];
  logic [31:0] group_held [7];
  logic [2:0] read_group;
  logic read_write;
  logic [31:0] port_a_word;
  logic [31:0] port_b_word;

  assign status_word = {21'b0, scan_status.hram_ready, clock_present, scan_status.search_buffer,
                        scan_status.fill_valid, scan_status.search_valid, keyframe_valid,
                        jobs_queued, job_running};

  /* verilator lint_off UNUSEDSIGNAL */
  function automatic logic [31:0] port_word(input logic [3:0] offset, input port_config_t config_value,
                                            input port_counters_t counters, input logic [31:0] excess,
                                            input logic [31:0] losses);
    case (offset)
      4'h0: return {16'b0, config_value.mac[47:32]};
      4'h1: return config_value.mac[31:0];
      4'h2: return config_value.ip;
      4'h3: return {16'b0, config_value.udp_port};
      4'h4: return counters.packets;
      4'h5: return counters.crc_errors;
      4'h6: return counters.filtered;
      4'h7: return counters.malformed;
      4'h8: return counters.invalid_points;
      4'h9: return excess;
      4'hA: return counters.overflow_packets;
      4'hB: return counters.sequence_gaps;
      4'hC: return counters.last_frame;
      4'hD: return losses;
      4'hE: return counters.arp_replies;
      default: return UNDEFINED;
    endcase
  endfunction
  /* verilator lint_on UNUSEDSIGNAL */

  always_ff @(posedge clock) begin
    port_a_word <= port_word(pending_address[3:0], port_a_config, port_a_counters, scan_status.excess_a,
                             clock_losses[0]);
    port_b_word <= port_word(pending_address[3:0], port_b_config, port_b_counters, scan_status.excess_b,
                             clock_losses[1]);
  end

  // read by group of sixteen
  always_comb begin
    group_value[0] = UNDEFINED;
    case (pending_address[3:0])
      ADDRESS_ID[3:0]: group_value[0] = DESIGN_ID;
      ADDRESS_VERSION[3:0]: group_value[0] = DESIGN_VERSION;
      ADDRESS_STATUS[3:0]: group_value[0] = status_word;
      ADDRESS_RESET_CONTROL[3:0]: group_value[0] = '0;
      ADDRESS_JOB[3:0]: group_value[0] = '0;
      ADDRESS_JOBS_REFUSED[3:0]: group_value[0] = jobs_refused;
      ADDRESS_PASS_SEQUENCE[3:0]: group_value[0] = pass_sequence;
      ADDRESS_LAST_JOB[3:0]: group_value[0] = {24'b0, last_job};
      ADDRESS_TIME_LO[3:0]: group_value[0] = time_now[31:0];
      ADDRESS_TIME_HI[3:0]: group_value[0] = time_high_latched;
      ADDRESS_BRIDGE_ERRORS[3:0]: group_value[0] = bridge_errors;
      ADDRESS_RESULTS_DROPPED[3:0]: group_value[0] = results_dropped;
      default: group_value[0] = UNDEFINED;
    endcase

    group_value[1] = UNDEFINED;
    if (pending_address[3:0] <= ADDRESS_R22[3:0])
      group_value[1] = {14'b0, rotation[pending_address[3:0]]};
    else if (pending_address[3:0] <= ADDRESS_TZ[3:0])
      group_value[1] = {16'b0, translation[2'(pending_address[3:0] - ADDRESS_TX[3:0])]};
    else if (pending_address[3:0] == ADDRESS_MATCH_LIMIT[3:0])
      group_value[1] = {15'b0, match_enable, match_distance};

    group_value[2] = UNDEFINED;
    case (pending_address[3:0])
      ADDRESS_CAP_MIN_RUNG[3:0]: group_value[2] = {29'b0, cap_min_rung};
      ADDRESS_PASS_BUDGET[3:0]: group_value[2] = {8'b0, pass_budget};
      ADDRESS_CENSUS_SCALE[3:0]: group_value[2] = {16'b0, census_scale};
      ADDRESS_KEYFRAME[3:0]: group_value[2] = {3'b0, keyframe_voxels, 11'b0, keyframe_valid, voxel_shift};
      ADDRESS_SEARCH_FILL[3:0]: group_value[2] = {1'b0, scan_status.search_count_b, 1'b0, scan_status.search_count_a};
      ADDRESS_FILL_LEVEL[3:0]: group_value[2] = {1'b0, scan_status.fill_count_b, 1'b0, scan_status.fill_count_a};
      ADDRESS_COMMIT_TIME_A[3:0]: group_value[2] = commit_time_a[31:0];
      ADDRESS_COMMIT_TIME_B[3:0]: group_value[2] = commit_time_b[31:0];
      ADDRESS_RAISE_LIMIT[3:0]: group_value[2] = {12'b0, raise_limit};
      ADDRESS_CUTOFF_LIMIT[3:0]: group_value[2] = {12'b0, cutoff_limit};
      ADDRESS_CENSUS_LIMIT[3:0]: group_value[2] = {12'b0, census_limit};
      ADDRESS_TAIL_RAISE_LIMIT[3:0]: group_value[2] = {15'b0, tail_raise_limit};
      ADDRESS_TAIL_LIMIT[3:0]: group_value[2] = {15'b0, tail_limit};
      ADDRESS_TAIL_PACE_LIMIT[3:0]: group_value[2] = {15'b0, tail_pace_limit};
      default: group_value[2] = UNDEFINED;
    endcase

    group_value[3] = port_a_word;
    group_value[4] = port_b_word;

    group_value[5] = UNDEFINED;
    case (pending_address[3:0])
      ADDRESS_MDIO_COMMAND[3:0]: group_value[5] = '0;
      ADDRESS_MDIO_STATUS[3:0]: group_value[5] = {15'b0, mdio_busy, mdio_read_data};
      ADDRESS_PHY_RESET[3:0]: group_value[5] = {30'b0, phy_reset};
      default: group_value[5] = UNDEFINED;
    endcase

    group_value[6] = UNDEFINED;
    case (pending_address[3:0])
      ADDRESS_MATCHED_QUERIES[3:0]: group_value[6] = 32'(matched_queries);
      ADDRESS_FULL_QUERIES[3:0]: group_value[6] = 32'(full_queries);
      ADDRESS_NEIGHBOR_PAIRS[3:0]: group_value[6] = 32'(neighbor_pairs);
      ADDRESS_MATCH_SEQUENCE[3:0]: group_value[6] = match_sequence;
      ADDRESS_BOUND_RECORDS[3:0]: group_value[6] = {unsearched_records, raised_records};
      default: group_value[6] = UNDEFINED;
    endcase
  end

  always_ff @(posedge clock)
    if (execute) begin
      for (int i = 0; i < 7; i++) group_held[i] <= group_value[i];
      read_group <= pending_address[15:4] <= 12'h006 ? pending_address[6:4] : 3'd7;
      read_write <= pending_write;
    end

  // response and reset pulse
  always_ff @(posedge clock or posedge reset) begin
    if (reset) begin
      reading <= 1'b0;
      response_valid <= 1'b0;
      response_tag <= '0;
      response_data <= '0;
      time_high_latched <= '0;
      reset_pending <= '0;
      reset_armed <= 1'b0;
      reset_request <= '0;
    end else begin
      reading <= execute;
      response_valid <= reading;
      reset_request <= '0;

      if (execute) begin
        response_tag <= pending_tag;
        if (!pending_write && pending_address == ADDRESS_TIME_LO) time_high_latched <= time_now[63:32];
        if (pending_write && pending_address == ADDRESS_RESET_CONTROL) begin
          reset_pending <= pending_data[5:0];
          reset_armed <= 1'b1;
        end
      end

      if (reading) response_data <= read_write ? '0 : read_group < 3'd7 ? group_held[read_group] : UNDEFINED;

      if (reset_armed && !reading && !response_valid && !response_busy) begin
        reset_request <= reset_pending;
        reset_pending <= '0;
        reset_armed <= 1'b0;
      end
    end
  end

  mdio_master mdio (
    .clock(clock),
    .reset(reset),
    .start(mdio_start),
    .register_address(mdio_register),
    .phy_address(mdio_phy),
    .read(mdio_read),
    .write_data(mdio_write_data),
    .busy(mdio_busy),
    .read_data(mdio_read_data),
    .mdc(mdc),
    .mdio_out(mdio_out),
    .mdio_oe(mdio_oe),
    .mdio_in(mdio_in)
  );

endmodule
