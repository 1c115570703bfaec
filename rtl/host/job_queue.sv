module job_queue
  import knn_pkg::*;
(
  input  logic clock,
  input  logic reset,

  input  logic job_write,
  input  logic [7:0] job_word,
  input  pass_parameters_t pass_settings,
  output logic [31:0] jobs_refused,
  output logic [31:0] pass_sequence,
  output logic [7:0] last_job,
  output logic job_running,
  output logic [2:0] jobs_queued,

  output logic commit_start,
  input  logic commit_done,

  output logic build_start,
  output logic [3:0] voxel_shift_request,
  output logic pass_start,
  output pass_parameters_t pass_parameters,

  input  logic packer_idle,
  output logic dump_start,
  output logic [3:0] running_operation,
  input  logic job_finished,
  input  logic [3:0] finished_operation,
  input  logic [3:0] finished_status,

  output logic memory_set,
  output logic [3:0] memory_operation,
  output logic [3:0] memory_voxel_shift,
  output logic [31:0] memory_pass_sequence
);

  localparam int ENTRIES = 4;

  typedef struct packed {
    logic [3:0] operation;
    logic [3:0] voxel_shift;
    pass_parameters_t parameters;
  } entry_t;

  entry_t entries [ENTRIES];
  logic [1:0] head;
  logic [1:0] tail;
  entry_t head_entry;

  // job word checks
  logic [3:0] written_operation;
  logic [3:0] written_shift;
  logic operation_known;
  logic shift_allowed;
  logic accept;
  logic refuse;

  assign written_operation = job_word[3:0];
  assign written_shift = job_word[7:4];
  assign operation_known = written_operation >= JOB_COMMIT && written_operation <= JOB_DUMP;
  assign shift_allowed = written_operation != JOB_BUILD || (written_shift >= 4'd7 && written_shift <= 4'd10);
  assign accept = job_write && operation_known && shift_allowed && jobs_queued != 3'(ENTRIES);
  assign refuse = job_write && !accept;

  entry_t written_entry;

  always_comb begin
    written_entry.operation = written_operation;
    written_entry.voxel_shift = written_shift;
    written_entry.parameters = pass_settings;
    written_entry.parameters.pass_sequence = pass_sequence;
  end

  always_ff @(posedge clock)
    if (accept) entries[tail] <= written_entry;

  // start and finish
  logic start;
  logic finish;

  assign head_entry = entries[head];
  assign start = !job_running && jobs_queued != '0 && packer_idle;
  assign finish = job_running && ((running_operation == JOB_COMMIT && commit_done) || job_finished);

  // A started job's entry is registered before it goes out, since its parameters are held by the
  // transform at the far side of the die. Every start output therefore follows the start by one cycle.
  logic started;
  entry_t started_entry;

  always_ff @(posedge clock or posedge reset) begin
    if (reset) begin
      started <= 1'b0;
    end else begin
      started <= start;
    end
  end

  always_ff @(posedge clock) begin
    started_entry <= head_entry;
  end

  assign memory_set = started && (started_entry.operation == JOB_BUILD || started_entry.operation == JOB_PASS);
  assign memory_operation = started_entry.operation;
  assign memory_voxel_shift = started_entry.voxel_shift;
  assign memory_pass_sequence = started_entry.parameters.pass_sequence;

  always_ff @(posedge clock or posedge reset) begin
    if (reset) begin
      head <= '0;
      tail <= '0;
      jobs_queued <= '0;
      jobs_refused <= '0;
      pass_sequence <= '0;
      last_job <= '0;
      job_running <= 1'b0;
      running_operation <= '0;
      commit_start <= 1'b0;
      build_start <= 1'b0;
      pass_start <= 1'b0;
      dump_start <= 1'b0;
    end else begin
      commit_start <= 1'b0;
      build_start <= 1'b0;
      pass_start <= 1'b0;
      dump_start <= 1'b0;

      if (accept) begin
        tail <= tail + 1'b1;
        if (written_operation == JOB_PASS) pass_sequence <= pass_sequence + 1'b1;
      end
      if (refuse) jobs_refused <= jobs_refused + 1'b1;
      jobs_queued <= jobs_queued + 3'(accept) - 3'(start);

      if (start) begin
        head <= head + 1'b1;
        job_running <= 1'b1;
        running_operation <= head_entry.operation;
      end

      if (started) begin
        commit_start <= started_entry.operation == JOB_COMMIT;
        build_start <= started_entry.operation == JOB_BUILD;
        pass_start <= started_entry.operation == JOB_PASS;
        dump_start <= started_entry.operation == JOB_DUMP;
      end

      if (finish) begin
        job_running <= 1'b0;
        last_job <= {(running_operation == JOB_COMMIT) ? STATUS_COMPLETE : finished_status, running_operation};
      end else if (job_finished) begin
        last_job <= {finished_status, finished_operation};
      end
    end
  end

  // parameters held for the running job
  always_ff @(posedge clock or posedge reset) begin
    if (reset) begin
      voxel_shift_request <= '0;
      pass_parameters <= '0;
    end else if (started) begin
      if (started_entry.operation == JOB_BUILD) voxel_shift_request <= started_entry.voxel_shift;
      if (started_entry.operation == JOB_PASS) pass_parameters <= started_entry.parameters;
    end
  end

endmodule
