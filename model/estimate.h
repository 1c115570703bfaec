#pragma once

#include "knn_model.h"

namespace knn {

struct EstimatorConfig {
    int streams = 4;
    int lanes_per_stream = 7;
    int window = 1024;
    double host_rate = 150e6;
    double search_clock = 75e6;
    int fifo_words = 8192;
    int read_burst_cycles = 66;
    int census_read_cycles = 29;
    int reader_buffer = 32;
    int probes_per_cycle = 2;
    int probe_latency = 8;
    int lane_latency = 24;
    int header_cycles = 1;
    int load_cycles_per_query = 1;
    // the first two load cycles fall in the streamer's own start-up, which the other figures already count
    int load_overlap_cycles = 2;
    int batch_gap = 2;
    int bank_ports = 2;
    int census_decision_cycles = 16;
    int packer_words_per_cycle = 1;
    int job_start_cycles = 8;
    // host's pause J from the cycle of Q, in which it reads nothing
    int host_pause = 0;
    // pacing of the last read, the tail switches and the stop, which false leaves out
    bool tail_bound = true;
    // bank groups of the reference store, two bits a bank with bank 0 in bits 1:0
    uint64_t group_table = 0xD34DB6DB2CB24924ull;
};

struct PhaseFigures {
    uint64_t start = 0;
    uint64_t end = 0;
    uint64_t queries = 0;
    uint64_t batches = 0;
    uint64_t probes = 0;
    uint64_t headers = 0;
    uint64_t buckets_skipped = 0;
    uint64_t words = 0;
    uint64_t bank_stalls = 0;
    uint64_t shadow_stalls = 0;

    // the census limit dropped a sampled query at the reader or at the probe engine
    bool cut = false;
};

// the specification's bounds from the pass start and from Q
constexpr uint64_t pass_bound_cycles = 750000;
constexpr uint64_t tail_bound_cycles = 75000;

// records by the switch or stop that moved them, as they stand at the end of the pass
struct BoundRecords {
    uint32_t pass_raised = 0;
    uint32_t tail_raised = 0;
    uint32_t pass_unsearched = 0;
    uint32_t tail_unsearched = 0;
    uint32_t stopped = 0;
};

struct PassEstimate {
    PhaseFigures census;
    PhaseFigures search;
    uint64_t last_query_done = 0;
    uint64_t end_record_written = 0;
    uint64_t last_word_out = 0;
    uint64_t fifo_full_cycles = 0;
    uint64_t result_words = 0;
    uint64_t result_mismatches = 0;

    // census rung the search ran at, after any census cut
    int rung = 0;
    bool census_cut = false;
    uint32_t census_taken = 0;
    CensusCut census_left;

    // pass time bound: M at the first cycle of the pass phase and at its highest, the cycles left out of T', the
    // first cycles of pass_raise and pass_cutoff (0 when never), and the queries moved to rung 7, out-of-range
    // ones too, or answered unsearched
    uint64_t monitor_start = 0;
    uint64_t monitor_peak = 0;
    uint64_t monitor_left_out = 0;
    uint64_t raise_cycle = 0;
    uint64_t cutoff_cycle = 0;
    std::vector<uint32_t> raised;
    std::vector<uint32_t> unsearched;

    // Tail bound: Q (0 for an empty scan), G = U + 18 (V_t + N - P) at Q and at its highest, the cycles
    // left out of U, the first cycles of tail_raise and tail_cutoff (0 when never), the batches stopped, and the
    // queries that tail_raise raised, that tail_cutoff left unsearched and that stopped batches left unsearched.
    // Each of these queries is in raised or unsearched as well.
    uint64_t last_query_read = 0;
    uint64_t tail_monitor_start = 0;
    uint64_t tail_monitor_peak = 0;
    uint64_t tail_left_out = 0;
    uint64_t tail_raise_cycle = 0;
    uint64_t tail_cutoff_cycle = 0;
    uint64_t batches_stopped = 0;
    std::vector<uint32_t> tail_raised;
    std::vector<uint32_t> tail_unsearched;
    std::vector<uint32_t> stopped;

    double mean_batch() const { return search.batches ? double(search.queries) / search.batches : 0.0; }
    uint64_t tail() const { return search.queries ? last_word_out - last_query_read : 0; }
    bool tail_bound_met() const { return tail() <= tail_bound_cycles; }
    bool pass_bound_met() const { return last_word_out <= pass_bound_cycles; }
    BoundRecords records() const;
};

constexpr int reference_banks = 32;
constexpr int bank_groups = 4;

int bank_of(uint32_t address);
int group_of(int bank);
int group_of(int bank, uint64_t table);

// stream s reads through port s mod ports, and a port serves one read in each bank group a cycle
class ReadPorts {
public:
    ReadPorts(int streams, int ports);

    // wanted holds a group per stream, or -1 for no read, and granted is filled in the same order
    void arbitrate(const std::vector<int>& wanted, std::vector<char>& granted);

private:
    int streams_;
    int ports_;
    std::vector<int> first_;
};

// cut, when given, receives what CENSUS_LIMIT left of the census
PhaseFigures estimate_census(const Scan& scan, const Keyframe& keyframe, const PassParameters& parameters,
                             const EstimatorConfig& config, CensusCut* cut = nullptr);

// the end-of-pass figures and moved queries of an estimate, as a PassHook returns them
PassCounts pass_counts(const PassEstimate& estimate);

PassEstimate estimate_pass(const Scan& scan, const Keyframe& keyframe, const PassParameters& parameters,
                           const PassResult& exact, const EstimatorConfig& config);

}
