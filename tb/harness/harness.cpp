#include "estimate.h"
#include "frames.h"
#include "scenario.h"

#include <algorithm>
#include <cinttypes>
#include <cstdarg>
#include <cstdio>
#include <cstdlib>
#include <deque>
#include <fstream>
#include <map>
#include <memory>
#include <set>
#include <sstream>
#include <string>
#include <vector>

using knn::Step;

namespace {

// action codes shared with tb_top.sv
enum Action {
    action_end = 0,
    action_frame = 1,
    action_write = 2,
    action_read = 3,
    action_commit = 4,
    action_job = 5,
    action_wait = 6,
    action_sync = 7,
    action_reset = 8,
    action_stop_clock = 9,
    action_ppm = 10,
    action_host_rate = 11,
    action_stall = 12,
    action_command = 13,
    action_check_memory = 14,
    action_port_back = 15,
    action_port_idle = 16,
    action_ready = 17,
    action_arm_release = 18,
    action_mdio = 19,
    action_fill_wait = 20,
    action_release_read = 21,
    action_pace = 22,
    action_reset_twice = 23,
    action_wait_records = 24,
    action_host_pause = 25,
    action_bridge_stop = 26,
    action_resync = 27,
    action_board_reset = 28,
    action_mdio_reset = 29,
    action_final_checks = 1000,
};

enum Trigger {
    trigger_now = 0,
    trigger_packet = 1,
    trigger_records = 2,
    trigger_delay = 3,
    trigger_hram_write = 4,
    trigger_words = 5,
    trigger_job_done = 6,
    trigger_build_read = 7,
    trigger_reply = 8,
    trigger_clock_edge = 9,
    trigger_end_record = 10,
    trigger_dump_end = 11,
    trigger_last_query = 12,
    trigger_lock = 20,
    trigger_read_start = 21,
};

enum Event {
    event_reset_start = 1,
    event_reset_end = 2,
    event_pass_start = 3,
    event_hram_busy_at_reset = 4,
    event_frame_at_reset = 5,
    event_job_done = 7,
    event_commit_done = 8,
    event_dump_done = 9,
    event_build_start = 10,
    event_reset_request = 11,
    event_forced_reset = 12,
    event_last_query = 13,
    event_stop = 14,
    event_upstream_epoch = 20,
    event_read_at_fall = 21,
    event_dump_read_end = 22,
    event_lock_loss = 23,
    event_board_reset = 24,
};

// where a forced loss of PLL C's lock lands
enum LockAim { lock_refusal = 0, lock_word = 1, lock_end_record = 2, lock_edge = 3 };

// the word after whose edge ft_clk is held high
enum StopAim { stop_result = 0, stop_command = 1 };

// what may follow the end-of-pass record of a pass cut by a search reset on its way to the host
enum class Closing { any, required, none };

enum Domain { rx_a = 0, rx_b = 1, tx = 2, search = 3, hram = 4, bridge = 5 };

const char* const domain_names[] = {"rx_a", "rx_b", "tx", "search", "hram", "bridge"};

struct Read {
    uint32_t address = 0;
    bool poll = false;
    bool known = false;
    uint32_t expected = 0;
    uint32_t mask = 0xFFFFFFFF;
    std::string what;
    bool lost = false;
    bool survives_reset = false;
    bool match = false;
    size_t first_state = 0;
    size_t passes_before = 0;
    uint32_t resets_before = 0;
};

// an action carries what the harness must register when the testbench takes it
struct ActionRecord {
    int code = action_end;
    int arguments[8] = {0, 0, 0, 0, 0, 0, 0, 0};
    double value = 0.0;
    std::vector<uint8_t> bytes;
    bool has_read = false;
    Read read;
    int job_step = -1;
};

struct Directive {
    int line = 0;
    std::vector<std::string> words;
};

struct Item {
    int line = 0;
    int step = -1;
    int directive = -1;
};

struct PendingFrame {
    bool points = false;
    int step = -1;
    tb::FrameKind kind = tb::FrameKind::points;
    bool arp = false;
    bool arp_optional = false;
    bool arp_cut = false;
    bool arp_release = false;
    uint32_t requester = 0;
    uint32_t frame_number = 0;
    uint32_t sequence = 0;
};

// model state that a job reads, kept so that queued jobs can be evaluated again
struct Snapshot {
    knn::Keyframe keyframe;
    knn::Scan search;
    knn::Registers registers;
    uint32_t pass_sequence = 0;
    uint32_t last_job = 0;
    uint32_t jobs = 0;
    uint32_t keyframe_voxels = 0;
};

// what a scenario wants of a pass: how many records at the census rung, raised and unsearched (none, some
// or all, -1 for any), and whether its census is cut
struct PassWish {
    std::array<int, 3> kinds = {-1, -1, -1};
    int census_cut = -1;
    std::array<int, 3> tail = {-1, -1, -1};
    int pass_switches = -1;
    int stopped_mid_bucket = -1;
    int rung = -1;
    int64_t dropped = -1;
};

struct Job {
    enum class Kind { build, pass, dump } kind = Kind::build;
    int step = -1;
    int line = 0;
    std::string title;
    Snapshot before;
    std::vector<uint32_t> expected;
    std::map<uint32_t, std::vector<uint32_t>> expected_results;
    std::vector<uint32_t> expected_end;
    std::map<uint32_t, std::vector<uint32_t>> results;
    uint32_t sequence = 0;
    uint32_t duplicates = 0;
    knn::PassParameters parameters;
    knn::PassResult base;
    std::map<uint32_t, size_t> base_position;
    uint64_t estimate_cycles = 0;
    uint64_t estimate_tail = 0;
    bool bound_reported = false;
    uint32_t raise_cycle = 0;
    uint32_t cutoff_cycle = 0;
    uint32_t census_taken = 0;
    PassWish wish;
    double start_time = -1.0;
    double end_time = -1.0;
    double last_query_time = -1.0;
    uint32_t last_query_cycle = 0;
    uint32_t last_queries = 0;
    uint32_t stops = 0;
    uint32_t stops_mid_bucket = 0;
    bool hardware_done = false;
    bool started = false;
    bool bridge_reset = false;
    bool aborted = false;
    bool search_abort = false;
    std::string abort_reason;
    bool refused_after_abort = false;
    std::vector<uint32_t> dump_words;
    uint32_t dump_slots = 0;
    uint32_t dump_received = 0;
    uint32_t dump_blocks = 0;
    size_t dump_next = 2;
    bool dump_search_cut = false;
    bool end_record_cut = false;
    Closing closing = Closing::any;
    bool end_record_whole = false;
    bool hram_cut = false;
    bool read_aimed = false;
    int read_at_fall = 0;
    uint32_t received_counted_lost = 0;
};

struct ArpRequest {
    uint32_t requester = 0;
    double asked = 0.0;
    bool optional = false;
    bool cut = false;
    bool release = false;
};

// one row of the pass table
struct PassFigures {
    uint32_t sequence = 0;
    size_t records = 0;
    uint32_t cycles = 0;
    uint64_t estimate = 0;
    double pass_ms = -1.0;
    double tail_ms = -1.0;
    uint32_t raised = 0;
    uint32_t unsearched = 0;
    uint32_t raise_cycle = 0;
    uint32_t cutoff_cycle = 0;
    uint32_t tail_raised = 0;
    uint32_t tail_unsearched = 0;
    uint32_t stopped = 0;
    bool met = true;
};

// the match registers as one end-of-pass record leaves them, or as power-up and a search reset leave them
struct MatchState {
    uint32_t matched = 0;
    uint32_t full = 0;
    uint32_t pairs = 0;
    uint32_t sequence = 0xFFFFFFFF;
    uint32_t bound = 0;

    uint32_t value(uint32_t address) const
    {
        switch (address) {
        case 0x0060: return matched;
        case 0x0061: return full;
        case 0x0062: return pairs;
        case 0x0063: return sequence;
        case 0x0064: return bound;
        default: return 0;
        }
    }
};

// a match register read that gave none of the states seen so far, with the last state it may give
struct MatchRead {
    uint32_t address = 0;
    uint32_t value = 0;
    size_t last_state = 0;
};

// the specification's pass time and the time from the last query to the last record
constexpr double pass_limit_ms = 10.0;
constexpr double tail_limit_ms = 1.0;

constexpr size_t end_words = 17;
static_assert(knn::pass_end_words == end_words, "the model's end-of-pass record is not the specification's");

struct PortExpectation {
    uint32_t packets = 0;
    uint32_t filtered = 0;
    uint32_t length_errors = 0;
    uint32_t gaps = 0;
    uint32_t frame = 0;
    uint32_t losses = 0;
    uint32_t arp_replies = 0;
    bool have_sequence = false;
    uint32_t last_sequence = 0;
};

class EstimateHook : public knn::PassHook {
public:
    knn::EstimatorConfig config;
    bool estimate = true;
    uint64_t last_cycles = 0;
    uint64_t last_tail = 0;
    knn::PassParameters parameters;
    knn::PassResult result;

    // the pass as the model ran it, before any figure of the device changes a record
    knn::PassCounts pass(const knn::Scan& scan, const knn::Keyframe& keyframe, const knn::PassParameters& parameters,
                         const knn::PassResult& result) override
    {
        knn::PassCounts counts;
        last_cycles = 0;
        last_tail = 0;
        this->parameters = parameters;
        this->result = result;
        if (result.status != knn::status_complete || !estimate)
            return counts;
        knn::PassEstimate estimate = knn::estimate_pass(scan, keyframe, parameters, result, config);
        counts.cycles = static_cast<uint32_t>(estimate.end_record_written);
        counts.words_streamed = static_cast<uint32_t>(std::min<uint64_t>(estimate.search.words, 0xFFFFFFFFu));
        counts.last_query_cycle = static_cast<uint32_t>(std::min<uint64_t>(estimate.last_query_read, 0xFFFFFu));
        last_cycles = estimate.end_record_written;
        last_tail = estimate.tail();
        return counts;
    }
};

class Harness {
public:
    std::string name;
    bool report_passes = false;
    bool check_budget = false;
    bool check_tail = false;
    bool no_bound = false;
    bool unwatched = false;
    std::vector<PassFigures> pass_figures;
    std::vector<MatchState> match_states = {MatchState()};
    std::deque<MatchRead> match_reads;
    uint32_t match_resets = 0;
    PassWish wish_next;
    bool trace_upstream = false;
    bool estimate = true;
    double start_rate = 400.0;
    double start_pace = 20.0;
    long host_pause = 0;
    std::string plant;
    int64_t match_limit = -1;

    std::vector<Step> steps;
    std::vector<Directive> directives;
    std::vector<Item> items;
    size_t position = 0;
    bool finishing = false;
    std::deque<ActionRecord> queued;

    knn::Device device;
    EstimateHook hook;
    std::array<tb::PortAddress, 2> address = {tb::default_address(0), tb::default_address(1)};
    std::array<std::deque<PendingFrame>, 2> pending;
    std::vector<uint8_t> frame_bytes;
    std::array<PortExpectation, 2> ports;
    std::array<std::deque<ArpRequest>, 2> arp_expected;
    std::array<uint32_t, 2> arp_requests = {};
    std::array<uint32_t, 2> damaged_frames = {};
    std::array<bool, 2> cut_wanted = {};
    double tx_release = -1.0;
    int bridge_stops = 0;
    double oscillator_ppm = 0.0;
    uint32_t bridge_errors = 0;
    uint32_t results_dropped = 0;
    uint32_t jobs_refused_extra = 0;

    std::deque<Job> jobs;
    std::deque<Read> reads;
    std::map<uint32_t, std::deque<uint32_t>> poll_values;

    // upstream parser
    std::vector<uint32_t> record;
    int short_words = 0;
    size_t record_length = 0;
    bool discarding = false;
    bool resync_first = false;
    uint32_t resyncs = 0;
    uint32_t bridge_releases = 0;

    // Words of one reset epoch were taken by the chip after the same number of bridge resets, and each epoch
    // starts with the resynchronization record. A word taken at the edge of the reset belongs to the old one.
    int epoch_words = 0;
    int epoch = 0;
    uint64_t upstream_words = 0;
    uint32_t resyncs_cut = 0;
    bool awaiting_resync = false;
    double bridge_reset_time = -1.0;
    double last_record_time = -1.0;
    uint32_t last_record_type = 0;
    bool closing_kept = false;
    Job kept_closing;
    double kept_closing_time = -1.0;
    uint32_t kept_closing_dropped = 0;
    bool closing_again_allowed = false;
    bool closing_twice_target = false;
    bool closing_twice_seen = false;
    bool read_start_target = false;
    void upstream_epoch(int next);
    void keep_closing(const Job& job);
    bool closing_again(uint32_t type);

    // reset bookkeeping
    std::array<uint32_t, 6> reset_starts = {};
    double now = 0.0;

    std::vector<std::string> failures;

    void fail(const char* format, ...) __attribute__((format(printf, 2, 3)))
    {
        char text[1024];
        va_list arguments;
        va_start(arguments, format);
        std::vsnprintf(text, sizeof text, format, arguments);
        va_end(arguments);
        failures.push_back(text);
        if (failures.size() <= 40)
            std::printf("%.0f ns FAIL %s: %s\n", now, name.c_str(), text);
        std::fflush(stdout);
    }

    void note(const char* format, ...) __attribute__((format(printf, 2, 3)))
    {
        char text[1024];
        va_list arguments;
        va_start(arguments, format);
        std::vsnprintf(text, sizeof text, format, arguments);
        va_end(arguments);
        std::printf("%.0f ns note %s: %s\n", now, name.c_str(), text);
    }

    bool start(const std::string& path, const std::string& options);
    int next(ActionRecord& action);
    void plan_step(int index);
    void plan_directive(const Directive& directive);
    void plan_board_reset(const Directive& directive);
    Snapshot snapshot() const;
    void restore(const Snapshot& state);
    void evaluate(Job& job);
    void frame_done(int port, bool lost);
    void commit_done();
    void upstream(uint32_t word);
    void dispatch();
    void result_record();
    void pass_end();
    void plant_end_record();
    void plant_result_record();
    void simple_record(Job::Kind kind, const char* what);
    void read_response();
    void dump_header();
    void dump_block();
    void finish_pass(Job& job);
    void event(int kind, int argument, double time);
    Job* running_pass();
    void abort_running(int domain);
    void search_reset();
    uint32_t hram_resets_since_commit = 0;
    bool hram_write_target = false;
    int job_done_target = -1;
    bool build_target = false;
    bool end_record_target = false;
    Closing closing_target = Closing::any;
    bool dump_end_target = false;
    void end_record_whole(Job& job);
    void transmitted(int port, bool good, const std::vector<uint8_t>& frame, double start);
    int finish(int model_errors);
    void push(int code, std::initializer_list<int> arguments, double value = 0.0);
    void push_read(const Read& read);
    void queue_job(int index);
    void port_register(uint32_t register_address, uint32_t value);
    void final_checks();
    void print_pass_table();
    void match_registers();
    void match_state(const MatchState& state);
    void check_pass_records(Job& job, const std::vector<uint32_t>& end, bool complete);
    void check_tail_words(Job& job, const std::vector<uint32_t>& end, bool complete, uint32_t raised,
                          uint32_t unsearched);
};

Harness harness;

std::vector<std::string> split(const std::string& text)
{
    std::istringstream stream(text);
    std::vector<std::string> words;
    std::string word;
    while (stream >> word)
        words.push_back(word);
    return words;
}

bool whole_number(const std::string& text, long& value)
{
    char* end = nullptr;
    value = std::strtol(text.c_str(), &end, 0);
    return !text.empty() && *end == 0 && value >= 0;
}

// what a scenario can want of the tail counts of a pass, each none or at least one record
const char* const tail_keys[] = {"tail_raised", "tail_unsearched", "stopped"};
const char* const tail_amounts[] = {"none", "any"};

// Planted faults of the testbench's own monitors. The first group corrupts what tb_top watches, the second the
// words that the harness reads, the third the MDC and MDIO that the PHY models see, and each must make its check
// fail.
const char* const planted_faults[] = {
    "q_lost", "q_cycle", "q_early", "q_twice", "q_outside", "raise_in_census", "raise_early", "raise_late",
    "cutoff_outside", "census_late", "census_count", "limit_read", "bound_unreported", "bound_on_build",
    "bound_unwatched",
    "word_6_count", "word_6_reserved", "word_6_rung", "word_6_cut_count", "word_6_cut_rung", "word_8_dropped",
    "word_11", "word_12_wide", "word_12_13_zero", "refused_words", "result_query", "result_rung", "result_word",
    "result_flags", "expect_pass_flip", "word_14_raised", "word_14_unsearched", "word_15", "word_16_unused",
    "word_16_one", "end_record_short", "aim_late", "stop_edge", "stop_ended",
    "mdc_high_short", "mdc_low_short", "mdio_data_high",
};

bool planted_fault(const std::string& name)
{
    for (const char* known : planted_faults)
        if (name == known)
            return true;
    return false;
}

void Harness::push(int code, std::initializer_list<int> arguments, double value)
{
    ActionRecord action;
    action.code = code;
    int i = 0;
    for (int argument : arguments)
        action.arguments[i++] = argument;
    action.value = value;
    queued.push_back(action);
}

void Harness::push_read(const Read& read)
{
    push(action_read, {int(read.address)});
    queued.back().has_read = true;
    queued.back().read = read;
}

bool Harness::start(const std::string& path, const std::string& options)
{
    name = path.substr(path.find_last_of('/') + 1);
    if (name.size() > 4 && name.substr(name.size() - 4) == ".scn")
        name.resize(name.size() - 4);
    for (const std::string& option : split(options)) {
        if (option == "report_passes")
            report_passes = true;
        else if (option == "budget")
            check_budget = true;
        else if (option == "tail")
            check_tail = true;
        else if (option == "trace_upstream")
            trace_upstream = true;
        else if (option == "no_estimate")
            estimate = false;
        else if (option == "no_bound")
            no_bound = true;
        else if (option == "unwatched")
            unwatched = true;
        else if (option.rfind("name=", 0) == 0)
            name = option.substr(5);
        else if (option.rfind("host_rate=", 0) == 0)
            start_rate = std::atof(option.c_str() + 10);
        else if (option.rfind("pace=", 0) == 0)
            start_pace = std::atof(option.c_str() + 5);
        else if (option.rfind("host_pause=", 0) == 0 && whole_number(option.substr(11), host_pause))
            ;
        else if (option.rfind("plant=", 0) == 0 && planted_fault(option.substr(6)))
            plant = option.substr(6);
        else if (option.rfind("match_limit=", 0) == 0)
            match_limit = uint32_t(std::strtoul(option.c_str() + 12, nullptr, 0));
        else {
            std::printf("FAIL %s: unknown option %s\n", name.c_str(), option.c_str());
            return false;
        }
    }

    std::ifstream input(path);
    if (!input) {
        std::printf("FAIL %s: cannot open %s\n", name.c_str(), path.c_str());
        return false;
    }
    std::string error;
    if (!knn::parse_scenario(input, steps, error)) {
        std::printf("FAIL %s: %s: %s\n", name.c_str(), path.c_str(), error.c_str());
        return false;
    }

    // testbench directives live in comments that the model ignores
    input.clear();
    input.seekg(0);
    std::string text;
    int line = 0;
    while (std::getline(input, text)) {
        line++;
        size_t mark = text.find("#tb ");
        if (mark == std::string::npos)
            continue;
        Directive directive;
        directive.line = line;
        directive.words = split(text.substr(mark + 4));
        if (!directive.words.empty())
            directives.push_back(directive);
    }

    // the oscillator offset holds from power-up, so it comes before every model line
    for (const Directive& directive : directives) {
        if (directive.words.size() < 3 || directive.words[0] != "ppm" || directive.words[1] != "oscillator")
            continue;
        if (!steps.empty() && steps.front().line < directive.line) {
            std::printf("FAIL %s: line %d: ppm oscillator must come before the first model line\n", name.c_str(),
                        directive.line);
            return false;
        }
        oscillator_ppm = std::atof(directive.words[2].c_str());
    }

    for (size_t i = 0; i < steps.size(); i++)
        items.push_back({steps[i].line, int(i), -1});
    for (size_t i = 0; i < directives.size(); i++)
        items.push_back({directives[i].line, -1, int(i)});
    std::stable_sort(items.begin(), items.end(), [](const Item& a, const Item& b) { return a.line < b.line; });

    hook.config.host_rate = start_rate * 1e6;
    hook.config.host_pause = int(host_pause);
    hook.estimate = estimate;
    push(action_host_rate, {}, start_rate);
    push(action_pace, {}, start_pace * 1e3);
    if (host_pause > 0)
        push(action_host_pause, {int(host_pause)});
    if (plant == "bound_unwatched")
        unwatched = true;
    push(action_ready, {}, 3e6);

    // a distance limit for a scene that does not set one, enabled and in coordinate LSBs
    if (match_limit >= 0) {
        uint32_t value = 0x10000 | (uint32_t(match_limit) & 0xFFFF);
        if (!device.write_register(0x001C, value)) {
            std::printf("FAIL %s: the model does not take MATCH_LIMIT\n", name.c_str());
            return false;
        }
        push(action_write, {0x001C, int(value)});
    }
    return true;
}

Snapshot Harness::snapshot() const
{
    Snapshot state;
    state.keyframe = device.keyframe;
    state.search = device.writer.search;
    state.registers = device.registers;
    state.pass_sequence = device.pass_sequence;
    state.last_job = device.last_job;
    state.jobs = device.jobs;
    state.keyframe_voxels = device.keyframe_voxels;
    return state;
}

void Harness::restore(const Snapshot& state)
{
    device.keyframe = state.keyframe;
    device.writer.search = state.search;
    device.registers = state.registers;
    device.pass_sequence = state.pass_sequence;
    device.last_job = state.last_job;
    device.jobs = state.jobs;
    device.keyframe_voxels = state.keyframe_voxels;
}

// runs the job's step on the model as it stands
void Harness::evaluate(Job& job)
{
    job.before = snapshot();
    std::vector<knn::Section> sections;
    std::string error;
    if (!device.run({steps[job.step]}, &hook, sections, error)) {
        fail("model: %s", error.c_str());
        return;
    }
    job.expected.clear();
    job.expected_results.clear();
    job.expected_end.clear();
    if (sections.empty())
        return;
    job.title = sections[0].title;
    job.expected = sections[0].words;
    if (job.kind == Job::Kind::pass) {
        job.sequence = device.pass_sequence - 1;
        job.parameters = hook.parameters;
        job.base = hook.result;
        job.base_position.clear();
        for (size_t i = 0; i < job.base.results.size(); i++)
            job.base_position[job.base.results[i].query] = i;

        size_t results = job.expected.size() >= end_words ? (job.expected.size() - end_words) / 9 : 0;
        for (size_t i = 0; i < results; i++) {
            std::vector<uint32_t> words(job.expected.begin() + 9 * i, job.expected.begin() + 9 * i + 9);
            job.expected_results[words[0] & 0x7FFF] = words;
        }
        if (job.expected.size() < end_words || job.expected.size() != 9 * results + end_words)
            fail("model: pass (line %d) gave %zu words, not 9 a query and %zu at the end", job.line,
                 job.expected.size(), end_words);
        else
            job.expected_end.assign(job.expected.end() - long(end_words), job.expected.end());
        job.estimate_cycles = hook.last_cycles;
        job.estimate_tail = hook.last_tail;
        job.wish = wish_next;
        wish_next = PassWish();
    }
}

int Harness::next(ActionRecord& action)
{
    while (queued.empty()) {
        if (position < items.size()) {
            const Item& item = items[position++];
            if (item.step >= 0) {
                plan_step(item.step);
            } else {
                plan_directive(directives[item.directive]);
            }
            continue;
        }
        if (!finishing) {
            finishing = true;
            // the run's time limit bounds the wait for the last records
            push(action_port_idle, {});
            push(action_sync, {}, 1e9);
            push(action_final_checks, {});
            continue;
        }
        action.code = action_end;
        return action_end;
    }
    action = queued.front();
    queued.pop_front();

    // the counters are read only once every earlier record has arrived
    if (action.code == action_final_checks) {
        final_checks();
        push(action_sync, {}, 2e6);
        return next(action);
    }
    if (action.has_read) {
        action.read.first_state = match_states.size() - 1;
        action.read.passes_before = size_t(std::count_if(jobs.begin(), jobs.end(), [](const Job& job) {
            return job.kind == Job::Kind::pass;
        }));
        action.read.resets_before = match_resets;
        reads.push_back(action.read);
    }
    if (action.code == action_frame)
        frame_bytes = action.bytes;
    if (action.job_step >= 0)
        queue_job(action.job_step);
    return action.code;
}

void Harness::queue_job(int index)
{
    const Step& step = steps[index];
    Job job;
    job.step = index;
    job.line = step.line;
    job.kind = step.kind == Step::Kind::build ? Job::Kind::build
             : step.kind == Step::Kind::pass ? Job::Kind::pass : Job::Kind::dump;
    evaluate(job);
    jobs.push_back(std::move(job));
}

// the frames the harness builds follow writes to the port address registers
void Harness::port_register(uint32_t register_address, uint32_t value)
{
    for (int port = 0; port < 2; port++) {
        uint32_t base = port ? 0x0040 : 0x0030;
        if (register_address == base)
            for (int i = 0; i < 2; i++)
                address[port].mac[i] = uint8_t(value >> (8 * (1 - i)));
        if (register_address == base + 1)
            for (int i = 0; i < 4; i++)
                address[port].mac[2 + i] = uint8_t(value >> (8 * (3 - i)));
        if (register_address == base + 2)
            address[port].ip = value;
        if (register_address == base + 3)
            address[port].udp = uint16_t(value);
    }
}

void Harness::plan_step(int index)
{
    const Step& step = steps[index];
    switch (step.kind) {
    case Step::Kind::packet: {
        PendingFrame frame;
        frame.points = true;
        frame.step = index;
        frame.frame_number = step.frame;
        frame.sequence = step.sequence;
        tb::FrameKind kind = step.fault == knn::PacketFault::malformed ? tb::FrameKind::malformed : tb::FrameKind::points;
        frame.kind = kind;
        frame_bytes = tb::point_frame(address[step.port], step.port, step.frame, step.sequence, step.points, kind);
        pending[step.port].push_back(frame);
        int flip = step.fault == knn::PacketFault::crc_error ? 0x00010000 : 0;
        push(action_frame, {step.port, int(frame_bytes.size()), flip, -1, 12, 0});
        queued.back().bytes = frame_bytes;
        break;
    }
    case Step::Kind::commit:
        push(action_commit, {});
        break;
    case Step::Kind::build:
    case Step::Kind::pass:
    case Step::Kind::dump: {
        if (step.kind == Step::Kind::build && (step.shift < knn::min_voxel_shift || step.shift > knn::max_voxel_shift)) {
            std::vector<knn::Section> sections;
            std::string error;
            device.run({step}, nullptr, sections, error);
            push(action_job, {2 | (step.shift << 4)});
            break;
        }
        if (step.kind == Step::Kind::pass) {
            for (int i = 0; i < 9; i++)
                push(action_write, {0x0010 + i, step.transform.rotation[i] & 0x3FFFF});
            for (int i = 0; i < 3; i++)
                push(action_write, {0x0019 + i, step.transform.translation[i] & 0xFFFF});
            if (step.cap_given) {
                push(action_write, {0x0020, int(step.cap_min_rung)});
                push(action_write, {0x0021, int(step.pass_budget)});
                push(action_write, {0x0022, int(step.census_scale)});
            }
        }
        int code = step.kind == Step::Kind::build ? (2 | (step.shift << 4)) : step.kind == Step::Kind::pass ? 3 : 4;
        push(action_job, {code});
        queued.back().job_step = index;
        break;
    }
    case Step::Kind::write: {
        std::vector<knn::Section> sections;
        std::string error;
        device.run({step}, nullptr, sections, error);
        port_register(step.address, step.value);
        push(action_write, {int(step.address), int(step.value)});
        break;
    }
    case Step::Kind::read: {
        std::vector<knn::Section> sections;
        std::string error;
        if (!device.run({step}, nullptr, sections, error) || sections.empty() || sections[0].words.size() != 2) {
            fail("line %d: the model cannot predict this read", step.line);
            break;
        }
        // the model's answer holds once every earlier job and packet is done
        Read read;
        read.address = step.address;
        read.known = true;
        read.expected = sections[0].words[1];
        read.what = "line " + std::to_string(step.line);
        push(action_port_idle, {});
        push(action_fill_wait, {});
        push(action_sync, {}, 1e9);
        push_read(read);
        break;
    }
    }
}

double number_with_unit(const std::string& text)
{
    double value = std::atof(text.c_str());
    if (text.size() > 2 && text.substr(text.size() - 2) == "us")
        return value * 1e3;
    if (text.size() > 2 && text.substr(text.size() - 2) == "ms")
        return value * 1e6;
    if (text.size() > 2 && text.substr(text.size() - 2) == "ns")
        return value;
    return value * 1e3;
}

int port_index(const std::string& text)
{
    return text == "B" ? 1 : 0;
}

void Harness::plan_directive(const Directive& directive)
{
    const std::vector<std::string>& w = directive.words;
    const std::string& op = w[0];
    auto need = [&](size_t count) {
        if (w.size() < count) {
            fail("line %d: directive %s needs %zu words", directive.line, op.c_str(), count);
            return false;
        }
        return true;
    };

    if (op == "host_rate" && need(2)) {
        double rate = std::atof(w[1].c_str());
        hook.config.host_rate = rate * 1e6;
        push(action_host_rate, {}, rate);
    } else if (op == "host_pause" && need(2)) {
        long cycles = 0;
        if (whole_number(w[1], cycles)) {
            hook.config.host_pause = int(cycles);
            push(action_host_pause, {int(cycles)});
        } else
            fail("line %d: host_pause needs a number of search cycles, not %s", directive.line, w[1].c_str());
    } else if (op == "stall" && need(2)) {
        push(action_stall, {}, number_with_unit(w[1]));
    } else if (op == "ppm" && need(3)) {
        if (w[1] == "bridge")
            push(action_ppm, {2}, std::atof(w[2].c_str()));
        else if (w[1] == "A" || w[1] == "B")
            push(action_ppm, {port_index(w[1])}, std::atof(w[2].c_str()));
        else if (w[1] != "oscillator")
            fail("line %d: unknown clock %s", directive.line, w[1].c_str());
    } else if (op == "pace" && need(2)) {
        push(action_pace, {}, number_with_unit(w[1]));
    } else if (op == "wait" && need(2)) {
        push(action_wait, {}, number_with_unit(w[1]));
    } else if (op == "sync") {
        push(action_sync, {}, w.size() > 1 ? number_with_unit(w[1]) : 1e9);
    } else if (op == "idle") {
        push(action_port_idle, {});
    } else if (op == "reset" && need(2) && (w[1] == "board" || (w.size() >= 3 && (w[2] == "mdc" || w[2] == "mdio")))) {
        plan_board_reset(directive);
    } else if (op == "reset" && need(2)) {
        int domain = -1;
        for (int i = 0; i < 6; i++)
            if (w[1] == domain_names[i])
                domain = i;
        if (domain < 0) {
            fail("line %d: unknown domain %s", directive.line, w[1].c_str());
            return;
        }
        if (w.size() >= 5 && w[2] == "packet") {
            // the frames before the victim land first, so that only the victim is lost
            push(action_port_idle, {});
            push(action_wait, {}, 30e3);
            push(action_reset, {domain, trigger_packet, port_index(w[3]), std::atoi(w[4].c_str())});
        } else if (w.size() >= 4 && w[2] == "records") {
            push(action_reset, {domain, trigger_records, std::atoi(w[3].c_str())});
        } else if (w.size() >= 4 && w[2] == "words") {
            push(action_reset, {domain, trigger_words, std::atoi(w[3].c_str())});
        } else if (w.size() >= 4 && w[2] == "write_burst") {
            push(action_reset, {domain, trigger_hram_write, int(number_with_unit(w[3]))});
            hram_write_target = true;
        } else if (w.size() >= 4 && w[2] == "after") {
            push(action_reset, {domain, trigger_delay, int(number_with_unit(w[3]))});
        } else if (w.size() >= 3 && w[2] == "job_done") {
            push(action_reset, {domain, trigger_job_done});
            job_done_target = domain;
        } else if (domain == hram && w.size() >= 5 && w[2] == "build_read"
                   && (w[4] == "inside" || w[4] == "between")) {
            push(action_reset, {domain, trigger_build_read, std::atoi(w[3].c_str()), w[4] == "between" ? 1 : 0});
            build_target = true;
        } else if (domain == tx && w.size() >= 4 && w[2] == "reply") {
            push(action_reset, {domain, trigger_reply, port_index(w[3])});
        } else if (domain == hram && w.size() >= 4 && w[2] == "ck_edge") {
            push(action_reset, {domain, trigger_clock_edge, int(number_with_unit(w[3]) * 1000.0)});
        } else if (domain == search && w.size() >= 4 && w[2] == "end_record") {
            push(action_reset, {domain, trigger_end_record, std::atoi(w[3].c_str())});
            end_record_target = true;
            closing_target = Closing::any;
            if (w.size() >= 5) {
                if (w[4] == "required")
                    closing_target = Closing::required;
                else if (w[4] == "none")
                    closing_target = Closing::none;
                else if (w[4] != "any")
                    fail("line %d: the closing record must be any, required or none", directive.line);
            }
        } else if (domain == search && w.size() >= 4 && w[2] == "last_query") {
            long cycles = 0;
            if (!whole_number(w[3], cycles))
                fail("line %d: reset search last_query needs a number of search cycles, not %s", directive.line,
                     w[3].c_str());
            else if (w.size() >= 5 && w[4] != "stopping")
                fail("line %d: reset search last_query takes only stopping after its cycles, not %s", directive.line,
                     w[4].c_str());
            else
                push(action_reset, {domain, trigger_last_query, int(cycles), w.size() >= 5 ? 1 : 0});
        } else if (domain == bridge && w.size() >= 4 && w[2] == "lock") {
            // PLL C loses its lock at a point of the upstream traffic, after some words when a count is given
            int kind = w[3] == "refusal" ? lock_refusal : w[3] == "word" ? lock_word
                     : w[3] == "end_record" ? lock_end_record : w[3] == "edge" ? lock_edge : -1;
            size_t counted = kind == lock_word || kind == lock_edge ? 5 : 4;
            int value = 0;
            if (kind == lock_word && w.size() >= 5)
                value = int(std::strtoul(w[4].c_str(), nullptr, 0));
            if (kind == lock_edge && w.size() >= 5)
                value = int(number_with_unit(w[4]) * 1000.0);
            if (kind < 0 || ((kind == lock_word || kind == lock_edge) && w.size() < 5)) {
                fail("line %d: a lock loss needs refusal, word <value>, end_record or edge <time>", directive.line);
                return;
            }
            int words = w.size() > counted ? std::atoi(w[counted].c_str()) : 0;
            push(action_reset, {domain, trigger_lock, kind, value, words});
            if (kind == lock_end_record)
                closing_twice_target = true;
        } else if (domain == hram && w.size() >= 4 && w[2] == "read_start") {
            push(action_reset, {domain, trigger_read_start, std::atoi(w[3].c_str())});
            read_start_target = true;
        } else if (domain == search && w.size() >= 4 && w[2] == "dump_end") {
            push(action_reset, {domain, trigger_dump_end, std::atoi(w[3].c_str())});
            dump_end_target = true;
        } else if (w.size() > 2) {
            fail("line %d: unknown reset trigger %s", directive.line, w[2].c_str());
        } else {
            push(action_reset, {domain, trigger_now});
        }
    } else if (op == "reset_twice" && need(3)) {
        int mask = 0;
        std::istringstream list(w[1]);
        std::string name_part;
        while (std::getline(list, name_part, ',')) {
            int found = -1;
            for (int i = 0; i < 6; i++)
                if (name_part == domain_names[i])
                    found = i;
            if (found < 0) {
                fail("line %d: unknown domain %s", directive.line, name_part.c_str());
                return;
            }
            mask |= 1 << found;
        }
        push(action_reset_twice, {mask, std::atoi(w[2].c_str())});
    } else if (op == "stop_clock" && w.size() >= 2 && w[1] == "bridge") {
        // ft_clk held high after the edge of word <w> of result record <n> of the running pass, or of a command word
        double duration = w.size() >= 3 ? number_with_unit(w[2]) : 0.0;
        long record_number = 0, word_number = 0;
        if (w.size() == 6 && w[3] == "result" && whole_number(w[4], record_number) && whole_number(w[5], word_number)
            && record_number > 0 && word_number > 0 && word_number < 9) {
            push(action_bridge_stop, {stop_result, int(record_number), int(word_number)}, duration);
            bridge_stops++;
        } else if (w.size() == 5 && w[3] == "command") {
            push(action_bridge_stop, {stop_command, int(std::strtoul(w[4].c_str(), nullptr, 0))}, duration);
            bridge_stops++;
        } else {
            fail("line %d: stop_clock bridge needs <time> result <record> <word 1 to 8> or <time> command <word>",
                 directive.line);
        }
    } else if (op == "resync") {
        if (bridge_stops == 0)
            fail("line %d: resync needs an earlier stop_clock bridge", directive.line);
        else
            push(action_resync, {bridge_stops}, w.size() > 1 ? number_with_unit(w[1]) : 400e3);
    } else if (op == "stop_clock" && need(3)) {
        int port = port_index(w[1]);
        double duration = number_with_unit(w[2]);
        if (w.size() >= 5 && w[3] == "packet") {
            push(action_port_idle, {});
            push(action_wait, {}, 30e3);
            push(action_stop_clock, {port, trigger_packet, std::atoi(w[4].c_str())}, duration);
        } else {
            push(action_stop_clock, {port, trigger_now, 0}, duration);
        }
        if (duration > 2300.0)
            ports[port].losses++;
    } else if (op == "port_back" && need(2)) {
        push(action_port_back, {port_index(w[1])}, 3e6);
    } else if (op == "frame" && need(3)) {
        int port = port_index(w[1]);
        tb::FrameKind kind;
        if (!tb::frame_kind(w[2], kind)) {
            fail("line %d: unknown frame kind %s", directive.line, w[2].c_str());
            return;
        }
        PendingFrame frame;
        frame.kind = kind;
        std::vector<knn::RawPoint> points(4);
        for (size_t i = 0; i < points.size(); i++) {
            points[i].x = 0x40000000;
            points[i].y = 0x3F800000;
            points[i].z = 0xBF800000;
            points[i].intensity = uint32_t(i);
        }
        if (kind == tb::FrameKind::arp_other) {
            frame_bytes = tb::arp_request(address[port], port, address[port].ip ^ 0x3, tb::lidar_ip(port));
        } else {
            frame_bytes = tb::point_frame(address[port], port, 0xFFFF, 0xFFFF, points, kind);
        }
        pending[port].push_back(frame);
        push(action_frame, {port, int(frame_bytes.size()), 0, -1, 12, 0});
        queued.back().bytes = frame_bytes;
    } else if (op == "arp" && need(2)) {
        int port = port_index(w[1]);
        PendingFrame frame;
        frame.arp = true;
        frame.arp_optional = w.size() > 2 && w[2] == "optional";
        frame.arp_cut = w.size() > 2 && w[2] == "cut";
        frame.arp_release = w.size() > 2 && w[2] == "release";
        if (w.size() > 2 && !frame.arp_optional && !frame.arp_cut && !frame.arp_release)
            fail("line %d: unknown ARP request kind %s", directive.line, w[2].c_str());
        frame.requester = tb::lidar_ip(port) + arp_requests[port]++;
        frame_bytes = tb::arp_request(address[port], port, address[port].ip, frame.requester);
        pending[port].push_back(frame);
        push(action_frame, {port, int(frame_bytes.size()), 0, -1, 12, 0});
        queued.back().bytes = frame_bytes;
    } else if (op == "expect" && need(3)) {
        Read read;
        read.address = uint32_t(std::strtoul(w[1].c_str(), nullptr, 0));
        read.known = true;
        read.expected = uint32_t(std::strtoul(w[2].c_str(), nullptr, 0));
        if (w.size() > 3)
            read.mask = uint32_t(std::strtoul(w[3].c_str(), nullptr, 0));
        read.what = "line " + std::to_string(directive.line);
        push_read(read);
    } else if (op == "command" && need(2)) {
        uint32_t word = uint32_t(std::strtoul(w[1].c_str(), nullptr, 0));
        uint32_t kind = word >> 28;
        if (word >> 16 != 0x1000 && word >> 16 != 0x2000)
            bridge_errors++;
        (void)kind;
        push(action_command, {int(word)});
    } else if (op == "write" && need(3)) {
        uint32_t register_address = uint32_t(std::strtoul(w[1].c_str(), nullptr, 0));
        uint32_t value = uint32_t(std::strtoul(w[2].c_str(), nullptr, 0));
        port_register(register_address, value);
        push(action_write, {int(register_address), int(value)});
    } else if (op == "read_at_release" && need(4)) {
        int domain = -1;
        for (int i = 0; i < 6; i++)
            if (w[1] == domain_names[i])
                domain = i;
        if (domain < 0) {
            fail("line %d: unknown domain %s", directive.line, w[1].c_str());
            return;
        }
        push(action_release_read, {domain, int(std::strtoul(w[2].c_str(), nullptr, 0)),
                                   int(std::strtoul(w[3].c_str(), nullptr, 0))});
    } else if (op == "frame_at_release" && need(2)) {
        push(action_arm_release, {port_index(w[1])});
    } else if (op == "mdio" && need(5)) {
        bool read = w[1] == "read";
        int phy = std::atoi(w[2].c_str());
        int reg = std::atoi(w[3].c_str());
        int value = int(std::strtoul(w[4].c_str(), nullptr, 0));
        push(action_mdio, {read ? 1 : 0, phy, reg, read ? 0 : value, read ? value : 0});
    } else if (op == "check_memory") {
        push(action_check_memory, {});
    } else if (op == "match_registers") {
        match_registers();
    } else if (op == "wait_records" && need(2)) {
        push(action_wait_records, {std::atoi(w[1].c_str())});
    } else if (op == "expect_pass") {
        const char* const keys[] = {"census=", "raised=", "unsearched="};
        const char* const amounts[] = {"none", "some", "all"};
        for (size_t i = 1; i < w.size(); i++) {
            bool known = false;
            for (int key = 0; key < 3; key++)
                for (int amount = 0; amount < 3; amount++)
                    if (w[i] == std::string(keys[key]) + amounts[amount]) {
                        wish_next.kinds[key] = amount;
                        known = true;
                    }
            if (w[i] == "census_cut=0" || w[i] == "census_cut=1") {
                wish_next.census_cut = w[i].back() - '0';
                known = true;
            }
            for (int key = 0; key < 3; key++)
                for (int amount = 0; amount < 2; amount++)
                    if (w[i] == std::string(tail_keys[key]) + "=" + tail_amounts[amount]) {
                        wish_next.tail[key] = amount;
                        known = true;
                    }
            for (int amount = 0; amount < 2; amount++)
                if (w[i] == std::string("stopped_mid_bucket=") + tail_amounts[amount]) {
                    wish_next.stopped_mid_bucket = amount;
                    known = true;
                }
            for (int amount = 0; amount < 2; amount++)
                if (w[i] == std::string("pass_switches=") + tail_amounts[amount]) {
                    wish_next.pass_switches = amount;
                    known = true;
                }
            long number = 0;
            if (w[i].rfind("rung=", 0) == 0 && whole_number(w[i].substr(5), number) && number < knn::cap_rungs) {
                wish_next.rung = int(number);
                known = true;
            }
            if (w[i].rfind("dropped=", 0) == 0 && whole_number(w[i].substr(8), number)) {
                wish_next.dropped = number;
                known = true;
            }
            if (!known)
                fail("line %d: expect_pass does not know %s", directive.line, w[i].c_str());
        }
        if (plant == "expect_pass_flip") {
            for (int& amount : wish_next.kinds)
                amount = amount < 0 ? -1 : 2 - amount;
            if (wish_next.census_cut >= 0)
                wish_next.census_cut ^= 1;
            for (int& amount : wish_next.tail)
                amount = amount < 0 ? -1 : 1 - amount;
            if (wish_next.pass_switches >= 0)
                wish_next.pass_switches ^= 1;
            if (wish_next.stopped_mid_bucket >= 0)
                wish_next.stopped_mid_bucket ^= 1;
        }
    } else if (op == "note") {
        std::string text;
        for (size_t i = 1; i < w.size(); i++)
            text += (i > 1 ? " " : "") + w[i];
        note("%s", text.c_str());
    } else {
        fail("line %d: unknown directive %s", directive.line, op.c_str());
    }
}

// A board reset, at once or aimed at MDC with no MDIO access or at a bit of
// one, and a search reset aimed the same way. The harness follows the board
// reset through the reset of each domain that the testbench reports.
void Harness::plan_board_reset(const Directive& directive)
{
    const std::vector<std::string>& w = directive.words;
    bool board = w[1] == "board";
    if (!board && w[1] != "search") {
        fail("line %d: only a search or board reset can be aimed at MDC", directive.line);
        return;
    }
    if (w.size() == 2 || (board && w.size() == 3 && w[2] != "mdc" && w[2] != "mdio")) {
        if (!board) {
            fail("line %d: reset search needs mdc or mdio to be aimed", directive.line);
            return;
        }
        double duration = w.size() == 3 ? number_with_unit(w[2]) : 1e3;
        if (duration <= 0.0)
            fail("line %d: a board reset needs a time above 0", directive.line);
        else
            push(action_board_reset, {}, duration);
        return;
    }
    long phy = 0, register_address = 0, value = 0, bit = 0;
    double phase = -1.0;
    bool read = false;
    if (w[2] == "mdc" && w.size() == 4) {
        phase = number_with_unit(w[3]);
    } else if (w[2] == "mdio" && w.size() == 9 && (w[3] == "read" || w[3] == "write") && whole_number(w[4], phy)
               && whole_number(w[5], register_address) && whole_number(w[6], value) && whole_number(w[7], bit)
               && phy < 32 && register_address < 32 && value <= 0xFFFF && bit >= 1 && bit <= 64) {
        read = w[3] == "read";
        phase = number_with_unit(w[8]);
    } else {
        fail("line %d: reset %s needs mdc <phase> or mdio <read|write> <phy> <register> <value> <bit 1 to 64> <phase>",
             directive.line, w[1].c_str());
        return;
    }
    if (phase < 0.0) {
        fail("line %d: the phase of an aimed reset cannot be negative", directive.line);
        return;
    }
    push(action_mdio_reset, {board ? 1 : 0, int(bit), read ? 1 : 0, int(phy), int(register_address), int(value)},
         phase);
}

// counters and registers that the run must leave behind
void Harness::final_checks()
{
    auto expect = [&](uint32_t address, uint32_t value, const std::string& what) {
        Read read;
        read.address = address;
        read.known = true;
        read.expected = value;
        read.what = what;
        push_read(read);
    };
    for (int port = 0; port < 2; port++) {
        uint32_t base = port ? 0x0040 : 0x0030;
        const knn::PortCounters& counters = device.writer.counters[port];
        const PortExpectation& expected = ports[port];
        std::string prefix = port ? "PORT_B_" : "PORT_A_";
        expect(base + 0x4, expected.packets, prefix + "PACKETS");
        expect(base + 0x5, counters.crc_errors + expected.length_errors, prefix + "CRC");
        expect(base + 0x6, expected.filtered, prefix + "FILTERED");
        expect(base + 0x7, counters.malformed, prefix + "MALFORMED");
        expect(base + 0x8, counters.invalid_points, prefix + "INVALID");
        expect(base + 0xB, expected.gaps, prefix + "GAPS");
        if (expected.packets)
            expect(base + 0xC, expected.frame, prefix + "FRAME");
        expect(base + 0x9, counters.excess_points, prefix + "EXCESS");
        expect(base + 0xA, 0, prefix + "OVERFLOW");
        expect(base + 0xD, expected.losses, prefix + "LOSSES");
        expect(base + 0xE, expected.arp_replies, prefix + "ARP");
    }
    expect(0x0005, device.jobs_refused + jobs_refused_extra, "JOBS_REFUSED");
    expect(0x000A, bridge_errors, "BRIDGE_ERRORS");
    expect(0x000B, results_dropped, "RESULTS_DROPPED");
    expect(0x0006, device.pass_sequence, "PASS_SEQUENCE");
    match_registers();
}

void Harness::frame_done(int port, bool lost)
{
    if (pending[port].empty()) {
        fail("port %c sent a frame the harness did not plan", 'A' + port);
        return;
    }
    PendingFrame frame = pending[port].front();
    pending[port].pop_front();
    PortExpectation& expected = ports[port];

    if (lost) {
        note("frame on port %c lost to a reset or a stopped clock, as intended", 'A' + port);
        return;
    }
    if (frame.arp) {
        ArpRequest request;
        request.requester = frame.requester;
        request.asked = now;
        request.optional = frame.arp_optional;
        request.cut = frame.arp_cut;
        request.release = frame.arp_release;
        arp_expected[port].push_back(request);
        if (frame.arp_cut)
            cut_wanted[port] = true;
        return;
    }
    if (!frame.points) {
        switch (frame.kind) {
        case tb::FrameKind::runt:
        case tb::FrameKind::oversize:
            expected.length_errors++;
            break;
        default:
            expected.filtered++;
            break;
        }
        return;
    }

    const Step& step = steps[frame.step];
    std::vector<knn::Section> sections;
    std::string error;
    uint32_t invalid_before = device.writer.counters[port].invalid_points;
    if (!device.run({step}, nullptr, sections, error))
        fail("model: %s", error.c_str());
    if (step.fault != knn::PacketFault::none)
        return;

    // every good datagram counts, but only one with a valid point reaches the
    // search domain, where gaps are judged against the last one delivered
    expected.packets++;
    expected.frame = step.frame;
    if (device.writer.counters[port].invalid_points - invalid_before < step.points.size()) {
        if (expected.have_sequence && step.sequence != expected.last_sequence + 1)
            expected.gaps++;
        expected.have_sequence = true;
        expected.last_sequence = step.sequence;
    }
}

void Harness::commit_done()
{
    std::vector<knn::Section> sections;
    std::string error;
    Step step;
    step.kind = Step::Kind::commit;
    device.run({step}, nullptr, sections, error);
}

void Harness::upstream(uint32_t word)
{
    if (trace_upstream)
        std::printf("%.0f ns upstream %08x%s\n", now, word, discarding ? " discarded" : "");
    upstream_words++;

    // after power-up and after every bridge reset the chip has seen, the resynchronization record comes first
    if (epoch_words < 2) {
        uint32_t want = epoch_words == 0 ? 0xF0000000 : 0x5AC3E10F;
        if (word != want)
            fail("upstream word %d after %s is %08x, not %08x of the resynchronization record", epoch_words + 1,
                 bridge_reset_time < 0 ? "power-up" : "the bridge reset", word, want);
        epoch_words++;
    }

    if (discarding) {
        if (resync_first && word == 0x5AC3E10F) {
            discarding = false;
            resync_first = false;
            awaiting_resync = false;
            resyncs++;
            return;
        }
        resync_first = word == 0xF0000000;
        return;
    }

    // as a design that sends only the first 14 words of an end-of-pass record
    if (plant == "end_record_short" && record.size() == 14 && (record[0] >> 28) == 0x2 && short_words < 3) {
        short_words++;
        return;
    }
    short_words = 0;
    record.push_back(word);
    if (record.size() == 1) {
        uint32_t type = word >> 28;
        switch (type) {
        case 0x1: record_length = 9; break;
        case 0x2: record_length = end_words; break;
        case 0x3: record_length = 6; break;
        case 0x4: record_length = 2; break;
        case 0x6: record_length = 1 + 2 * size_t((word >> 16) & 0x1F); break;
        case 0x5: record_length = 2; break;
        case 0xF: record_length = 2; break;
        default:
            fail("upstream word 0x%08x is not a record header", word);
            record.clear();
            return;
        }
    }
    if (record.size() < record_length)
        return;
    uint32_t type = record[0] >> 28;
    if (!closing_again(type))
        dispatch();
    if (type != 0xF && type != 0x5) {
        last_record_time = now;
        last_record_type = type;
    }
    record.clear();
}

// The first word of a new reset epoch ends the record in progress, which the host drops when the
// resynchronization record arrives. A record whose last word was taken at the edge of the reset or the edge
// before it can have reached the host without the bridge counting it as delivered.
void Harness::upstream_epoch(int next)
{
    // a reset can also cut the resynchronization record, or come before any word of it
    if (upstream_words)
        resyncs_cut += uint32_t(next - epoch - 1) + (epoch_words < 2 ? 1 : 0);
    epoch = next;
    epoch_words = 0;
    if (!record.empty())
        note("bridge reset after %zu words of a record of type %u", record.size(), record[0] >> 28);
    record.clear();
    discarding = true;
    resync_first = false;
    if (bridge_reset_time < 0 || last_record_time < bridge_reset_time - 11.0)
        return;
    note("the last record before the bridge reset, of type %u, ended %.1f ns before it", last_record_type,
         bridge_reset_time - last_record_time);
    if (last_record_type == 0x1 && !jobs.empty() && jobs.front().kind == Job::Kind::pass)
        jobs.front().received_counted_lost++;
    if ((last_record_type == 0x2 || last_record_type == 0x3) && closing_kept && kept_closing_time == last_record_time)
        closing_again_allowed = true;
}

void Harness::keep_closing(const Job& job)
{
    closing_kept = true;
    kept_closing = job;
    kept_closing_time = now;
    kept_closing_dropped = record[0] >> 28 == 0x2 ? record[3] : 0;
}

// A closing record that reached the host just before a bridge reset is written again after it. The host
// keeps the later copy, so that copy is judged in place of the first.
bool Harness::closing_again(uint32_t type)
{
    bool closing = type == 0x2 || type == 0x3;
    bool same = closing && closing_kept
             && (type == 0x2 ? kept_closing.kind == Job::Kind::pass && record[1] == kept_closing.sequence
                             : kept_closing.kind == Job::Kind::build);
    bool allowed = closing_again_allowed;
    if (type != 0x5 && type != 0xF)
        closing_again_allowed = false;
    if (!same)
        return false;
    if (!allowed) {
        bool expected = !jobs.empty() && (type == 0x2 ? jobs.front().kind == Job::Kind::pass
                                                        && jobs.front().sequence == record[1]
                                                      : jobs.front().kind == Job::Kind::build);
        if (expected)
            return false;
        fail("the closing record of %s arrived twice, although no bridge reset followed its last word within an edge",
             kept_closing.title.c_str());
        return true;
    }
    note("the closing record of %s arrived again after the resynchronization record, the later copy is kept",
         kept_closing.title.c_str());
    closing_twice_seen = true;
    closing_kept = false;
    results_dropped -= kept_closing_dropped;
    jobs.push_front(kept_closing);
    jobs.front().bridge_reset = true;
    if (type == 0x2)
        pass_end();
    else
        simple_record(Job::Kind::build, "build");
    return true;
}

void Harness::dispatch()
{

    uint32_t type = record[0] >> 28;

    // a pass whose end-of-pass record arrived whole after a search reset may still get a closing record
    if (!jobs.empty() && jobs.front().end_record_whole
        && !(type == 0x2 && (record[0] & 0xF) != knn::status_complete && record[1] == jobs.front().sequence)) {
        if (jobs.front().closing == Closing::required)
            fail("pass %u got no closing record after its end-of-pass record", jobs.front().sequence);
        else
            note("pass %u: no closing record after its end-of-pass record", jobs.front().sequence);
        jobs.pop_front();
    }

    // a dump whose read a HyperRAM reset cut ends at the first record of a later job
    if (!jobs.empty() && jobs.front().hram_cut && jobs.front().hardware_done && type != 0x6 && type != 0x5
        && type != 0xF && !(type == 0x4 && jobs.front().dump_words.empty())) {
        note("dump cut by a HyperRAM reset delivered %u of %u slots", jobs.front().dump_received,
             jobs.front().dump_slots);
        jobs.pop_front();
    }

    // a dump cut by a search reset ends at the first record that is not one of its blocks
    if (!jobs.empty() && jobs.front().dump_search_cut && type != 0x6) {
        note("dump cut by a search reset delivered %u of %u slots", jobs.front().dump_received,
             jobs.front().dump_slots);
        jobs.pop_front();
    }

    // a dump cut by a bridge reset ends when the next job's record arrives
    if (!jobs.empty() && jobs.front().kind == Job::Kind::dump && jobs.front().bridge_reset
        && (type == 0x1 || type == 0x2 || type == 0x3 || (type == 0x4 && !jobs.front().dump_words.empty()))) {
        Job& job = jobs.front();
        note("dump cut by a bridge reset delivered %u of %u slots", job.dump_received, job.dump_slots);
        jobs.pop_front();
    }

    switch (record[0] >> 28) {
    case 0x1: result_record(); break;
    case 0x2: pass_end(); break;
    case 0x3: simple_record(Job::Kind::build, "build"); break;
    case 0x4: dump_header(); break;
    case 0x6: dump_block(); break;
    case 0x5: read_response(); break;
    case 0xF:
        if (record[0] != 0xF0000000 || record[1] != 0x5AC3E10F)
            fail("malformed resynchronization record %08x %08x", record[0], record[1]);
        else
            resyncs++;
        break;
    }
}

void Harness::result_record()
{
    if (jobs.empty() || jobs.front().kind != Job::Kind::pass) {
        fail("result record %08x with no pass running", record[0]);
        return;
    }
    Job& job = jobs.front();
    if (job.start_time < 0)
        job.start_time = now;
    plant_result_record();
    uint32_t query = record[0] & 0x7FFF;
    if (((record[0] >> 22) & 7) != (job.sequence & 7))
        fail("result record for query %u carries pass number %u, expected %u", query, (record[0] >> 22) & 7,
             job.sequence & 7);
    if (job.results.count(query)) {
        job.duplicates++;
        if (job.duplicates <= 3)
            fail("pass %u: second result record for query %u", job.sequence, query);
        return;
    }
    job.results[query] = record;
}

void Harness::pass_end()
{
    match_state({record[8], record[9], record[10], record[1], record[11]});
    plant_end_record();
    if (jobs.empty() || jobs.front().kind != Job::Kind::pass) {
        fail("end-of-pass record %08x with no pass running", record[0]);
        return;
    }
    Job& job = jobs.front();
    if (job.end_record_cut && !job.end_record_whole && (record[0] & 0xF) == knn::status_complete) {
        end_record_whole(job);
        if (job.closing == Closing::none)
            jobs.pop_front();
        return;
    }
    if (job.end_record_whole)
        note("pass %u: closing record with status %u after its end-of-pass record", job.sequence, record[0] & 0xF);
    job.end_time = now;
    finish_pass(job);
    keep_closing(job);
    jobs.pop_front();
}

// the words of a record as a planted fault changes them before they are checked
void Harness::plant_end_record()
{
    uint32_t status = record[0] & 0xF;
    bool cut = (record[6] >> 3) & 1;
    if (plant == "word_6_count")
        record[6] += 1u << 16;
    else if (plant == "word_6_reserved")
        record[6] |= 0x10;
    else if (plant == "word_6_rung" && !cut)
        record[6] ^= 1;
    else if (plant == "word_6_cut_count" && cut)
        record[6] |= 0xFFFFu << 16;
    else if (plant == "word_6_cut_rung" && cut)
        record[6] |= 7;
    else if (plant == "word_8_dropped" && record[3] != 0)
        record[8] += record[3] + 1;
    else if (plant == "word_11")
        record[11] += 1;
    else if (plant == "word_12_wide")
        record[12] |= 1u << 20;
    else if (plant == "word_12_13_zero")
        record[12] = record[13] = 0;
    else if (plant == "refused_words" && (status == knn::status_no_keyframe || status == knn::status_no_scan))
        record[9] = 1;
    else if (plant == "word_14_raised" && status == knn::status_complete)
        record[14] += 1;
    else if (plant == "word_14_unsearched" && status == knn::status_complete)
        record[14] += 1u << 16;
    else if (plant == "word_15" && status == knn::status_complete)
        record[15] += 1;
    else if (plant == "word_16_unused")
        record[16] |= 1u << 20;
    else if (plant == "word_16_one")
        record[16] += 1;
}

void Harness::plant_result_record()
{
    bool unsearched = (record[0] >> 21) & 1;
    if (plant == "result_query")
        record[0] ^= 0x2000;
    else if (plant == "result_rung" && !unsearched)
        record[0] ^= 3u << 25;
    else if (plant == "result_word")
        record[1] ^= 1;
    else if (plant == "result_flags" && ((record[0] >> 20) & 1))
        record[0] |= 1u << 21;
    else if (plant == "result_flags" && unsearched)
        record[0] |= 1u << 15;
}

// The end-of-pass record that was on its way to the host at the search reset
// arrives whole or not at all, so a record spliced from parts fails here.
void Harness::end_record_whole(Job& job)
{
    note("pass %u: its end-of-pass record arrived whole after the search reset", job.sequence);
    bool aborted = job.aborted;
    job.aborted = false;
    finish_pass(job);
    job.aborted = aborted;
    job.end_record_whole = true;
}

void Harness::finish_pass(Job& job)
{
    const std::vector<uint32_t>& end = record;
    const std::vector<uint32_t>& want = job.expected_end;
    if (want.size() != end_words) {
        fail("pass %u: the model has no end-of-pass record for it", job.sequence);
        return;
    }

    uint32_t status = end[0] & 0xF;
    uint32_t emitted = end[2];
    uint32_t dropped = end[3];

    if (((end[0] >> 22) & 7) != (job.sequence & 7) || end[1] != job.sequence)
        fail("end-of-pass record for sequence %u, expected %u", end[1], job.sequence);

    if (job.aborted) {
        // the records of an aborted pass cannot all be predicted
        if (status == knn::status_complete)
            fail("pass %u ended with normal status after %s", job.sequence, job.abort_reason.c_str());
        else if (status != knn::status_aborted && status != knn::status_no_keyframe && status != knn::status_no_scan)
            fail("pass %u ended with unknown status %u", job.sequence, status);
    } else if (job.refused_after_abort) {
        if (status == knn::status_complete)
            fail("pass %u ran normally after the keyframe was lost", job.sequence);
    } else if (status != (want[0] & 0xF)) {
        fail("pass %u status %u, expected %u", job.sequence, status, want[0] & 0xF);
    }

    check_pass_records(job, end, status == knn::status_complete && !job.aborted);

    size_t missing = 0;
    for (const auto& entry : job.expected_results)
        if (!job.results.count(entry.first))
            missing++;

    // a result record whose last word the chip took at the edge of a bridge reset can count as dropped too
    uint32_t twice = job.received_counted_lost;
    if (job.results.size() + dropped < emitted || job.results.size() + dropped > emitted + twice)
        fail("pass %u: end-of-pass record counts %u emitted and %u dropped, the host received %zu%s", job.sequence,
             emitted, dropped, job.results.size(), twice ? ", one of them possibly counted as dropped" : "");

    // words 5 and 7 are timing figures, and word 6 is checked with the records
    if (job.aborted) {
        if (dropped != 0 && !job.bridge_reset)
            fail("pass %u: %u records dropped without a bridge reset", job.sequence, dropped);
        if (job.search_abort && status == knn::status_aborted)
            for (size_t i = 4; i < end_words; i++)
                if (end[i] != 0)
                    fail("pass %u cut by a search reset: end-of-pass word %zu is %08x, expected 0", job.sequence, i,
                         end[i]);
    } else if (job.bridge_reset) {
        if (dropped < missing || dropped > missing + twice)
            fail("pass %u: %zu records missing but %u counted as dropped", job.sequence, missing, dropped);
        if (emitted != want[2])
            fail("pass %u: %u records emitted, expected %u", job.sequence, emitted, want[2]);
        if (end[4] != want[4])
            fail("pass %u end-of-pass word 4 is %08x, expected %08x", job.sequence, end[4], want[4]);
    } else if (!job.refused_after_abort) {
        if (missing)
            fail("pass %u: %zu of %zu queries have no result record", job.sequence, missing,
                 job.expected_results.size());
        for (size_t i = 2; i < 5; i++)
            if (end[i] != want[i])
                fail("pass %u end-of-pass word %zu is %08x, expected %08x", job.sequence, i, end[i], want[i]);
    }
    results_dropped += dropped;

    if (status != knn::status_complete)
        return;

    // times run to the last word of the end-of-pass record at the FT601 pins
    PassFigures figures;
    figures.sequence = job.sequence;
    figures.records = job.results.size();
    figures.cycles = end[5];
    figures.estimate = job.estimate_cycles;
    figures.raised = end[11] & 0xFFFF;
    figures.unsearched = end[11] >> 16;
    figures.raise_cycle = end[12];
    figures.cutoff_cycle = end[13];
    figures.tail_raised = end[14] & 0xFFFF;
    figures.tail_unsearched = end[14] >> 16;
    figures.stopped = end[15] & 0xFFFF;
    if (job.started)
        figures.pass_ms = (now - job.start_time) / 1e6;
    if (job.last_query_time >= 0)
        figures.tail_ms = (now - job.last_query_time) / 1e6;
    // a pass over an empty scan has no last query
    char tail_text[64] = "no last query";
    if (figures.tail_ms >= 0)
        std::snprintf(tail_text, sizeof tail_text, "%.3f ms after its last query at cycle %u", figures.tail_ms,
                      end[16]);
    if (report_passes)
        std::printf("%s pass %u: %zu records, %u cycles (%.3f ms) against the 750,000-cycle budget, model estimate "
                    "%" PRIu64 " cycles, end record %.3f ms after the pass started and %s (model estimate of the "
                    "tail %" PRIu64 " cycles), %u words streamed (estimate %u), %u raised from cycle %u, %u "
                    "unsearched from cycle %u, %u raised and %u unsearched by the tail switches, %u unsearched by "
                    "stops\n",
                    name.c_str(), job.sequence, figures.records, end[5], end[5] / 75e3, job.estimate_cycles,
                    figures.pass_ms, tail_text, job.estimate_tail, end[7], want[7], figures.raised,
                    figures.raise_cycle, figures.unsearched, figures.cutoff_cycle, figures.tail_raised,
                    figures.tail_unsearched, figures.stopped);

    if (check_budget) {
        if (end[5] > 750000) {
            figures.met = false;
            fail("pass %u took %u cycles, above the 750,000-cycle budget", job.sequence, end[5]);
        }
        if (figures.pass_ms < 0) {
            figures.met = false;
            fail("pass %u: the pass start was never seen", job.sequence);
        } else if (figures.pass_ms > pass_limit_ms) {
            figures.met = false;
            fail("pass %u: %.3f ms from the pass start to its end-of-pass record on the bridge, limit %.0f ms",
                 job.sequence, figures.pass_ms, pass_limit_ms);
        }
    }
    // a pass with no query has no last query to time from
    if (check_tail && !job.expected_results.empty()) {
        if (figures.tail_ms < 0) {
            figures.met = false;
            fail("pass %u: the last query was never seen", job.sequence);
        } else if (figures.tail_ms > tail_limit_ms) {
            figures.met = false;
            fail("pass %u: %.3f ms from its last query to its end-of-pass record on the bridge, limit %.0f ms",
                 job.sequence, figures.tail_ms, tail_limit_ms);
        }
    }
    if (report_passes)
        pass_figures.push_back(figures);
}

// Every record is checked at the rung or with the unsearched flag that it states, and the counters of
// the end-of-pass record against the records so checked.
void Harness::check_pass_records(Job& job, const std::vector<uint32_t>& end, bool complete)
{
    uint32_t status = end[0] & 0xF;
    uint32_t dropped = end[3];
    int model_rung = job.base.rung;
    int census_rung = model_rung;

    if (complete) {
        uint32_t samples = end[6] >> 16;
        bool cut = (end[6] >> 3) & 1;
        uint32_t all_samples = job.base.census.samples;
        if ((end[6] & 0xFFF0) != 0)
            fail("pass %u: end-of-pass word 6 is %08x, with reserved bits set", job.sequence, end[6]);
        if (!cut && samples != all_samples)
            fail("pass %u: the census took %u queries without being cut, the model samples %u", job.sequence, samples,
                 all_samples);
        if (cut && samples > all_samples)
            fail("pass %u: the cut census took %u queries, the model samples only %u", job.sequence, samples,
                 all_samples);
        if (job.bound_reported && job.census_taken != samples)
            fail("pass %u: the front took %u census queries, end-of-pass word 6 counts %u", job.sequence,
                 job.census_taken, samples);
        census_rung = int(end[6] & 7);
        if (!cut && census_rung != model_rung)
            fail("pass %u ran at rung %d, the model chose rung %d from %u census queries", job.sequence, census_rung,
                 model_rung, samples);

        // A cut census sums only the taken queries that the probe engine accepted before the limit. Each query
        // adds to the sums on its own, so the rung lies between CAP_MIN_RUNG and the rung of all taken queries.
        if (cut && samples <= all_samples) {
            knn::CensusCut taken;
            std::vector<uint32_t> order = knn::census_order(job.before.search);
            taken.taken = samples;
            taken.summed.assign(order.begin(), order.begin() + long(samples));
            knn::CensusResult census = knn::run_census(job.before.search, job.before.keyframe, job.parameters, &taken);
            int highest = knn::choose_rung(census, job.parameters);
            int lowest = int(job.parameters.cap_min_rung & 7);
            if (census.samples != samples)
                fail("pass %u: the model's census of the first %u samples counts %u", job.sequence, samples,
                     census.samples);
            if (census_rung < lowest || census_rung > highest)
                fail("pass %u ran at rung %d after a cut census of %u queries, which allows rungs %d to %d",
                     job.sequence, census_rung, samples, lowest, highest);
        }
    }

    std::vector<knn::QueryResult> checked;
    checked.reserve(job.results.size());
    uint32_t raised = 0;
    uint32_t raised_in_range = 0;
    uint32_t in_range = 0;
    uint32_t unsearched = 0;
    uint32_t wrong = 0;
    uint32_t at_census_rung = 0;
    int shift = job.before.keyframe.shift;
    for (const auto& [query, words] : job.results) {
        auto position = job.base_position.find(query);
        if (position == job.base_position.end()) {
            if (!job.aborted || status != knn::status_aborted) {
                wrong++;
                if (wrong <= 5)
                    fail("pass %u: result record for query %u that the model does not have", job.sequence, query);
            }
            continue;
        }
        const knn::QueryResult& base = job.base.results[position->second];
        in_range += base.out_of_range ? 0 : 1;
        int rung = int((words[0] >> 25) & 7);
        bool flag = (words[0] >> 21) & 1;
        std::vector<std::string> problems;
        char text[160];
        if (flag) {
            unsearched++;
            if (base.out_of_range)
                problems.push_back("is out of range but marked unsearched");
            if (((words[0] >> 15) & 0xF) != 0) {
                std::snprintf(text, sizeof text, "is unsearched with %u neighbors", (words[0] >> 15) & 0xF);
                problems.push_back(text);
            }
        } else if (rung == census_rung) {
            at_census_rung += base.out_of_range ? 0 : 1;
        } else if (rung == knn::fallback_rung && census_rung < knn::fallback_rung) {
            raised++;
            raised_in_range += base.out_of_range ? 0 : 1;
        } else {
            std::snprintf(text, sizeof text, "was searched at rung %d, the pass ran at rung %d", rung, census_rung);
            problems.push_back(text);
        }

        knn::QueryResult result = knn::requery(job.before.keyframe, job.parameters, base, rung, flag);
        std::vector<uint32_t> expected = knn::result_record(result, shift, job.sequence);
        checked.push_back(result);
        if (words != expected) {
            std::string words_text = "differs (got/expected):";
            for (size_t i = 0; i < 9; i++) {
                std::snprintf(text, sizeof text, " %08x/%08x", words[i], expected[i]);
                words_text += text;
            }
            problems.push_back(words_text);
        }
        if (!problems.empty() && ++wrong <= 5)
            for (const std::string& problem : problems)
                fail("pass %u query %u at rung %d%s %s", job.sequence, query, rung, flag ? " unsearched" : "",
                     problem.c_str());
    }
    if (wrong > 5)
        fail("pass %u: %u result records are wrong in all", job.sequence, wrong);
    if (wrong)
        note("pass %u: %u of %zu result records wrong", job.sequence, wrong, job.results.size());

    // a refusal and a pass cut by a search reset carry zeros, checked with the other words
    bool refused = status == knn::status_no_keyframe || status == knn::status_no_scan;
    if (refused || (job.search_abort && status == knn::status_aborted)) {
        if (refused && end[6] != 0)
            fail("pass %u with status %u: end-of-pass word 6 is %08x, expected 0", job.sequence, status, end[6]);
        for (size_t i = 8; i < end_words; i++)
            if (end[i] != 0)
                fail("pass %u with status %u: end-of-pass word %zu is %08x, expected 0", job.sequence, status, i,
                     end[i]);
        return;
    }

    // records lost to a bridge reset are counted but never seen
    knn::MatchCounts counts = knn::count_matches(checked);
    std::array<uint32_t, 4> seen = {counts.matched, counts.full, counts.pairs, raised | (unsearched << 16)};
    std::array<uint32_t, 4> most = {counts.matched + dropped, counts.full + dropped,
                                    counts.pairs + knn::neighbor_count * dropped,
                                    (raised + dropped) | ((unsearched + dropped) << 16)};
    const char* const names[] = {"queries with a neighbor", "queries with eight", "neighbor pairs",
                                 "raised records, unsearched records"};
    for (size_t i = 0; i < 4; i++) {
        uint32_t got = end[8 + i];
        bool good = dropped == 0 ? got == seen[i]
                  : i < 3 ? got >= seen[i] && got <= most[i]
                  : (got & 0xFFFF) >= (seen[i] & 0xFFFF) && (got & 0xFFFF) <= (most[i] & 0xFFFF)
                        && (got >> 16) >= (seen[i] >> 16) && (got >> 16) <= (most[i] >> 16);
        if (!good && i < 3)
            fail("pass %u: end-of-pass word %zu (%s) is %u, the checked records give %u%s", job.sequence, 8 + i,
                 names[i], got, seen[i], dropped ? " before the records dropped" : "");
        else if (!good)
            fail("pass %u: end-of-pass word 11 (%s) is %u, %u, the records received give %u, %u%s", job.sequence,
                 names[i], got & 0xFFFF, got >> 16, seen[i] & 0xFFFF, seen[i] >> 16,
                 dropped ? " before the records dropped" : "");
    }

    // the switch cycles against the testbench's own watch of pass_raise and pass_cutoff, which a replayed run
    // has not, so there no switch may happen
    if (!job.bound_reported && unwatched) {
        if (end[12] != 0 || end[13] != 0)
            fail("pass %u: switches at cycles %u and %u in a run that does not watch them", job.sequence, end[12],
                 end[13]);
    } else if (!job.bound_reported) {
        fail("pass %u: the testbench reported no switch cycles for it", job.sequence);
    } else {
        if (end[12] != job.raise_cycle)
            fail("pass %u: end-of-pass word 12 gives the raise at cycle %u, pass_raise rose at cycle %u", job.sequence,
                 end[12], job.raise_cycle);
        if (end[13] != job.cutoff_cycle)
            fail("pass %u: end-of-pass word 13 gives the cutoff at cycle %u, pass_cutoff rose at cycle %u",
                 job.sequence, end[13], job.cutoff_cycle);
    }
    // records that the tail switches and the stop did not cause need a pass switch
    uint32_t tail_raised = end[14] & 0xFFFF;
    uint32_t tail_unsearched = (end[14] >> 16) + (end[15] & 0xFFFF);
    if (raised > tail_raised && end[12] == 0)
        fail("pass %u: %u records raised with no raise, %u of them by tail_raise", job.sequence, raised, tail_raised);
    if (unsearched > tail_unsearched && end[13] == 0)
        fail("pass %u: %u records unsearched with no cutoff, %u of them by tail_cutoff or a stop", job.sequence,
             unsearched, tail_unsearched);
    if ((end[12] >> 20) != 0 || (end[13] >> 20) != 0)
        fail("pass %u: switch cycles %08x and %08x are wider than 20 bits", job.sequence, end[12], end[13]);
    check_tail_words(job, end, complete, raised, unsearched);

    if (no_bound && (raised || unsearched || end[11] || end[12] || end[13]))
        fail("pass %u: %u records raised and %u unsearched (words 11 to 13 %08x %08x %08x), where the pass must "
             "keep its rung", job.sequence, raised, unsearched, end[11], end[12], end[13]);
    if (no_bound && (end[14] || end[15]))
        fail("pass %u: end-of-pass words 14 and 15 are %08x %08x, where no tail switch or stop may act",
             job.sequence, end[14], end[15]);
    // out-of-range queries take the rung of their batch but are never searched, so they count in no kind
    std::array<uint32_t, 3> kinds = {at_census_rung, raised_in_range, unsearched};
    const char* const kind_names[] = {"at the census rung", "raised", "unsearched"};
    const char* const amounts[] = {"none", "some", "all"};
    for (int kind = 0; kind < 3; kind++) {
        int wanted = job.wish.kinds[kind];
        uint32_t total = in_range;
        bool good = wanted < 0 || (wanted == 0 && kinds[kind] == 0)
                 || (wanted == 1 && kinds[kind] > 0 && kinds[kind] < total) || (wanted == 2 && kinds[kind] == total);
        if (!good)
            fail("pass %u: %u of %u in-range records %s, the scenario wants %s", job.sequence, kinds[kind], total,
                 kind_names[kind], amounts[wanted]);
    }
    std::array<uint32_t, 3> tail_counts = {end[14] & 0xFFFF, end[14] >> 16, end[15] & 0xFFFF};
    for (int key = 0; key < 3; key++) {
        int wanted = job.wish.tail[key];
        if (wanted >= 0 && (tail_counts[key] > 0) != (wanted > 0))
            fail("pass %u: %s is %u, the scenario wants %s", job.sequence, tail_keys[key], tail_counts[key],
                 tail_amounts[wanted]);
    }
    if (job.wish.stopped_mid_bucket >= 0 && (job.stops_mid_bucket > 0) != (job.wish.stopped_mid_bucket > 0))
        fail("pass %u: %u of %u stopped batches stopped in mid-bucket, the scenario wants %s", job.sequence,
             job.stops_mid_bucket, job.stops, tail_amounts[job.wish.stopped_mid_bucket]);
    if (job.wish.pass_switches >= 0 && (end[12] || end[13]) != (job.wish.pass_switches > 0))
        fail("pass %u: pass switches at cycles %u and %u, the scenario wants %s", job.sequence, end[12], end[13],
             tail_amounts[job.wish.pass_switches]);
    if (job.wish.census_cut >= 0 && int((end[6] >> 3) & 1) != job.wish.census_cut)
        fail("pass %u: census cut is %u, the scenario wants %d", job.sequence, (end[6] >> 3) & 1, job.wish.census_cut);
    if (job.wish.rung >= 0) {
        uint32_t other = uint32_t(std::count_if(job.results.begin(), job.results.end(), [&](const auto& entry) {
            return int((entry.second[0] >> 25) & 7) != job.wish.rung;
        }));
        if (int(end[6] & 7) != job.wish.rung)
            fail("pass %u: census rung %u in end-of-pass word 6, the scenario wants rung %d", job.sequence, end[6] & 7,
                 job.wish.rung);
        if (other)
            fail("pass %u: %u of %zu result records not at rung %d", job.sequence, other, job.results.size(),
                 job.wish.rung);
    }
    if (job.wish.dropped >= 0 && int64_t(dropped) != job.wish.dropped)
        fail("pass %u: end-of-pass word 3 counts %u records lost to bridge resets, the scenario wants %" PRId64,
             job.sequence, dropped, job.wish.dropped);
    if (raised || unsearched)
        note("pass %u: of %u in-range records %u at rung %d, %u raised from cycle %u and %u unsearched from cycle %u",
             job.sequence, in_range, at_census_rung, census_rung, raised, end[12], unsearched, end[13]);
}

// Words 14 to 16 of the tail bound. Records raised by tail_raise, unsearched by tail_cutoff and unsearched by
// a stop are among those of word 11, and all of them when the pass switch of the kind stayed low. Word 16 is
// the pass cycle of Q, a timing word, checked against the cycle in which the testbench saw the front take the
// last query. The model predicts words 14 and 15 only where no record was raised or unsearched.
void Harness::check_tail_words(Job& job, const std::vector<uint32_t>& end, bool complete, uint32_t raised,
                               uint32_t unsearched)
{
    uint32_t word_raised = end[11] & 0xFFFF;
    uint32_t word_unsearched = end[11] >> 16;
    uint32_t tail_raised = end[14] & 0xFFFF;
    uint32_t tail_unsearched = end[14] >> 16;
    uint32_t stopped = end[15] & 0xFFFF;
    if ((end[15] >> 16) != 0 || (end[16] >> 20) != 0)
        fail("pass %u: end-of-pass words 15 and 16 are %08x %08x, with unused bits set", job.sequence, end[15],
             end[16]);
    if (tail_raised > word_raised || (end[12] == 0 && tail_raised != word_raised))
        fail("pass %u: end-of-pass word 14 counts %u records raised by tail_raise, word 11 counts %u raised%s",
             job.sequence, tail_raised, word_raised, end[12] == 0 ? " with pass_raise low" : "");
    if (tail_unsearched + stopped > word_unsearched || (end[13] == 0 && tail_unsearched + stopped != word_unsearched))
        fail("pass %u: end-of-pass words 14 and 15 count %u records unsearched by tail_cutoff and %u by stops, word "
             "11 counts %u unsearched%s", job.sequence, tail_unsearched, stopped, word_unsearched,
             end[13] == 0 ? " with pass_cutoff low" : "");
    if (raised == 0 && unsearched == 0 && end[3] == 0)
        for (size_t i = 14; i < 16; i++)
            if (end[i] != job.expected_end[i])
                fail("pass %u: end-of-pass word %zu is %08x, expected %08x", job.sequence, i, end[i],
                     job.expected_end[i]);
    if (!complete)
        return;

    // a pass over an empty scan has no Q, and a replayed run does not watch the front
    if (job.last_queries > 1)
        fail("pass %u: the front took a last query %u times", job.sequence, job.last_queries);
    if (job.base.results.empty()) {
        if (job.last_queries || end[14] || end[15] || end[16])
            fail("pass %u over an empty scan: %u last queries seen, end-of-pass words 14 to 16 %08x %08x %08x",
                 job.sequence, job.last_queries, end[14], end[15], end[16]);
    } else if (unwatched) {
        if (end[16] == 0 || end[16] >= end[5])
            fail("pass %u: end-of-pass word 16 gives Q at cycle %u, outside the pass of %u cycles", job.sequence,
                 end[16], end[5]);
    } else if (job.last_queries == 0) {
        fail("pass %u: the front was never seen to take its last query, so word 16 and the tail cannot be checked",
             job.sequence);
    } else if (end[16] != std::min<uint32_t>(job.last_query_cycle, 0xFFFFF)) {
        fail("pass %u: end-of-pass word 16 gives Q at pass cycle %u, the front took the last query at pass cycle %u",
             job.sequence, end[16], job.last_query_cycle);
    }
}

// The match registers hold the words of the last end-of-pass record written, which can be newer than the
// last one the host has seen. A read gives the state seen when it was sent or one that a pass queued before
// it, or a search reset, left since.
void Harness::match_state(const MatchState& state)
{
    match_states.push_back(state);
    size_t index = match_states.size() - 1;
    std::deque<MatchRead> waiting;
    for (MatchRead& read : match_reads) {
        if (read.value == state.value(read.address))
            continue;
        if (index >= read.last_state)
            fail("register 0x%04x reads 0x%08x, which no end-of-pass record from its read on gave", read.address,
                 read.value);
        else
            waiting.push_back(read);
    }
    match_reads = waiting;
}

void Harness::match_registers()
{
    for (uint32_t address = 0x0060; address <= 0x006F; address++) {
        Read read;
        read.address = address;
        read.known = address > 0x0064;
        read.expected = 0xDEADBEEF;
        read.match = address <= 0x0064;
        read.what = "match register";
        push_read(read);
    }
}

void Harness::print_pass_table()
{
    std::printf("\n| Test | Pass | Records | Cycles, word 5 | Model estimate | Pass time | Last query to end | "
                "Raised, unsearched | Tail raised, tail unsearched, stopped | Limits |\n");
    std::printf("| --- | --- | --- | --- | --- | --- | --- | --- | --- | --- |\n");
    for (const PassFigures& row : pass_figures) {
        const char* verdict = !row.met ? "missed" : check_budget && check_tail ? "met" : check_tail ? "1 ms met"
                            : check_budget ? "10 ms met" : "not checked";
        char pass_time[32] = "none", tail[32] = "none";
        if (row.pass_ms >= 0)
            std::snprintf(pass_time, sizeof pass_time, "%.3f ms", row.pass_ms);
        if (row.tail_ms >= 0)
            std::snprintf(tail, sizeof tail, "%.3f ms", row.tail_ms);
        // word 11, with the pass switch cycles of words 12 and 13 where they rose
        char bound[96] = "none";
        if (row.raise_cycle || row.cutoff_cycle)
            std::snprintf(bound, sizeof bound, "%u from cycle %u, %u from cycle %u", row.raised, row.raise_cycle,
                          row.unsearched, row.cutoff_cycle);
        else if (row.raised || row.unsearched)
            std::snprintf(bound, sizeof bound, "%u, %u, no pass switch", row.raised, row.unsearched);
        std::printf("| %s | %u | %zu | %u | %" PRIu64 " | %s | %s | %s | %u, %u, %u | %s |\n", name.c_str(),
                    row.sequence, row.records, row.cycles, row.estimate, pass_time, tail, bound, row.tail_raised,
                    row.tail_unsearched, row.stopped, verdict);
    }
    std::printf("\n");
}

void Harness::simple_record(Job::Kind kind, const char* what)
{
    if (jobs.empty() || jobs.front().kind != kind) {
        fail("%s record %08x arrived but the next job is %s", what, record[0],
             jobs.empty() ? "none" : jobs.front().title.c_str());
        return;
    }
    Job& job = jobs.front();
    job.end_time = now;
    uint32_t status = record[0] & 0xF;
    if (job.aborted) {
        if (status == knn::status_complete)
            fail("%s ended with normal status after %s", what, job.abort_reason.c_str());

        // a build cut by a search reset keeps its k and reports nothing else
        if (kind == Job::Kind::build && job.search_abort && status == knn::status_aborted && !job.expected.empty()) {
            if (((record[0] ^ job.expected[0]) & 0xF0) != 0)
                fail("build cut by a search reset reports k %u, expected %u", (record[0] >> 4) & 0xF,
                     (job.expected[0] >> 4) & 0xF);
            for (size_t i = 1; i < record.size(); i++)
                if (record[i] != 0)
                    fail("build cut by a search reset: word %zu is %08x, expected 0", i, record[i]);
        }
    } else if (job.refused_after_abort) {
        if (status == knn::status_complete)
            fail("%s ran normally after its input was lost", what);
    } else if (record != job.expected) {
        size_t differences = 0;
        size_t length = std::max(record.size(), job.expected.size());
        for (size_t i = 0; i < length; i++) {
            uint32_t got = i < record.size() ? record[i] : 0;
            uint32_t want = i < job.expected.size() ? job.expected[i] : 0;
            if (i >= record.size() || i >= job.expected.size() || got != want) {
                differences++;
                if (differences <= 5)
                    fail("%s (line %d) word %zu is %08x, expected %08x", what, job.line, i, got, want);
            }
        }
        if (record.size() != job.expected.size())
            fail("%s record has %zu words, expected %zu", what, record.size(), job.expected.size());
        if (differences > 5)
            fail("%s record: %zu words differ", what, differences);
    }
    if (kind == Job::Kind::build)
        keep_closing(job);
    jobs.pop_front();
}

// a dump is a header record and then one block record per burst of slots
void Harness::dump_header()
{
    if (!jobs.empty() && jobs.front().kind == Job::Kind::dump && jobs.front().bridge_reset) {
        Job& job = jobs.front();
        job.dump_words = record;
        if (record != std::vector<uint32_t>(job.expected.begin(), job.expected.begin() + 2))
            fail("dump header %08x %08x differs from the model", record[0], record[1]);
        job.dump_slots = (record[0] & 0xF) == knn::status_complete
                       ? (record[1] & 0x7FFF) + ((record[1] >> 16) & 0x7FFF) : 0;
        if (job.dump_slots == 0)
            jobs.pop_front();
        return;
    }
    if (jobs.empty() || jobs.front().kind != Job::Kind::dump) {
        fail("dump header %08x arrived but the next job is %s", record[0],
             jobs.empty() ? "none" : jobs.front().title.c_str());
        return;
    }
    Job& job = jobs.front();
    job.dump_words = record;
    job.dump_slots = (record[0] & 0xF) == knn::status_complete
                   ? (record[1] & 0x7FFF) + ((record[1] >> 16) & 0x7FFF) : 0;
    job.dump_received = 0;
    if (job.dump_slots == 0) {
        record = job.dump_words;
        simple_record(Job::Kind::dump, "dump");
    }
}

void Harness::dump_block()
{
    if (jobs.empty() || jobs.front().kind != Job::Kind::dump
        || (jobs.front().dump_words.empty() && !jobs.front().bridge_reset)) {
        fail("dump block record %08x without a dump header", record[0]);
        return;
    }
    Job& job = jobs.front();
    uint32_t count = (record[0] >> 16) & 0x1F;
    if (count == 0 || count > 16)
        fail("dump block record %08x with %u slots", record[0], count);
    job.dump_blocks++;

    // after a search reset, or when a HyperRAM reset cut the read, only whole blocks in order may follow, up to
    // any point, and a cut read never delivers its last block
    if (job.dump_search_cut || job.hram_cut) {
        size_t at = job.dump_next;
        size_t length = at < job.expected.size() ? 1 + 2 * ((job.expected[at] >> 16) & 0x1F) : 0;
        if (length != record.size() || at + length > job.expected.size()
            || !std::equal(record.begin(), record.end(), job.expected.begin() + long(at)))
            fail("dump block %08x after the %s reset is not the next block of the dump", record[0],
                 job.hram_cut ? "HyperRAM" : "search");
        job.dump_next += length;
        job.dump_received += count;
        if (job.hram_cut && !job.dump_words.empty() && job.dump_received >= job.dump_slots)
            fail("the dump whose read the HyperRAM reset cut delivered all %u slots", job.dump_slots);
        return;
    }

    // after a bridge reset each block that arrives must still be exact
    if (job.bridge_reset) {
        bool found = false;
        for (size_t i = 2; i < job.expected.size(); i += 1 + 2 * ((job.expected[i] >> 16) & 0x1F)) {
            if (job.expected[i] == record[0]) {
                found = true;
                if (!std::equal(record.begin(), record.end(), job.expected.begin() + i))
                    fail("dump block %08x after a bridge reset differs from the model", record[0]);
                break;
            }
        }
        if (!found)
            fail("dump block %08x that the model does not have", record[0]);
        job.dump_received += count;
        if (!job.dump_words.empty() && job.dump_received >= job.dump_slots) {
            note("dump delivered all %u slots after the bridge reset", job.dump_slots);
            jobs.pop_front();
        }
        return;
    }

    job.dump_words.insert(job.dump_words.end(), record.begin(), record.end());
    job.dump_received += count;
    job.dump_next += record.size();
    if (job.dump_received >= job.dump_slots) {
        if (job.dump_received > job.dump_slots)
            fail("dump blocks carry %u slots, the header announced %u", job.dump_received, job.dump_slots);
        record = job.dump_words;
        simple_record(Job::Kind::dump, "dump");
    }
}

void Harness::read_response()
{
    uint32_t address = record[0] & 0xFFFF;
    if ((record[0] & 0x0FFF0000) != 0)
        fail("read response header %08x has reserved bits set", record[0]);
    while (!reads.empty() && reads.front().lost && reads.front().address != address)
        reads.pop_front();
    if (reads.empty()) {
        fail("read response for 0x%04x that nobody asked for", address);
        return;
    }
    Read read = reads.front();
    reads.pop_front();
    if (read.address != address) {
        fail("read response for 0x%04x, expected one for 0x%04x", address, read.address);
        return;
    }
    if (read.match) {
        size_t last = read.first_state + read.passes_before + (match_resets - read.resets_before);
        bool found = false;
        for (size_t i = read.first_state; i < match_states.size() && i <= last; i++)
            found = found || match_states[i].value(address) == record[1];
        if (!found && match_states.size() - 1 >= last)
            fail("register 0x%04x reads 0x%08x, which no end-of-pass record from its read on gave", address,
                 record[1]);
        else if (!found)
            match_reads.push_back({address, record[1], last});
    } else if (read.poll)
        poll_values[address].push_back(record[1]);
    else if (read.known && (record[1] & read.mask) != (read.expected & read.mask))
        fail("register 0x%04x (%s) reads 0x%08x, expected 0x%08x", address, read.what.c_str(), record[1],
             read.expected);
}

void Harness::abort_running(int domain)
{
    // A build or pass runs until the bridge chip has taken the last word of
    // its closing record, so a search reset still cuts one that the search
    // domain has finished. A HyperRAM reset cuts only a scan read, and a
    // dump has ended once its last record is in the result FIFO.
    for (Job& job : jobs) {
        if (job.hardware_done && job.kind == Job::Kind::dump && domain == search && !job.bridge_reset) {
            job.dump_search_cut = true;
            note("the search reset came after the dump had ended, %u of its slots had reached the host",
                 job.dump_received);
            continue;
        }
        if (job.hardware_done && (domain == hram || job.kind == Job::Kind::dump))
            continue;
        if (job.kind == Job::Kind::dump && domain == hram) {
            note("the dump's outcome follows whether its read ends with the error word");
            break;
        }
        if (job.kind != Job::Kind::dump && !job.started) {
            note("the reset came before %s started", job.title.c_str());
            break;
        }
        if (job.kind != Job::Kind::dump) {
            if (domain == search && !job.aborted)
                job.search_abort = true;
            job.aborted = true;
            job.abort_reason = std::string("a reset of the ") + domain_names[domain] + " domain";
            if (job.hardware_done)
                note("the reset came after %s had finished in the search domain", job.title.c_str());
        }
        if (!job.aborted)
            break;
        if (job.kind == Job::Kind::build) {
            // the passes queued behind an aborted build find no keyframe
            restore(job.before);
            device.keyframe.valid = false;
            bool after = false;
            for (Job& later : jobs) {
                if (&later == &job) {
                    after = true;
                    continue;
                }
                if (!after)
                    continue;
                evaluate(later);
                if (later.kind == Job::Kind::pass)
                    later.refused_after_abort = true;
            }
        }
        break;
    }
}

// A search reset ends the running job with an abort status, clears the
// queued jobs, the registers and the counters and leaves no valid scan or
// keyframe, so the model starts again from its power-up state.
void Harness::search_reset()
{
    abort_running(search);
    match_resets++;
    for (MatchRead& read : match_reads)
        read.last_state++;
    match_state(MatchState());
    size_t kept = 0;
    while (kept < jobs.size() && (jobs[kept].hardware_done || jobs[kept].aborted))
        kept++;
    if (kept < jobs.size())
        note("search reset clears %zu queued jobs", jobs.size() - kept);
    jobs.erase(jobs.begin() + long(kept), jobs.end());
    device = knn::Device();
    address = {tb::default_address(0), tb::default_address(1)};
    for (PortExpectation& port : ports) {
        port.packets = 0;
        port.filtered = 0;
        port.length_errors = 0;
        port.gaps = 0;
        port.frame = 0;
        port.losses = 0;
        port.arp_replies = 0;
    }
    bridge_errors = 0;
    results_dropped = 0;
    jobs_refused_extra = 0;
}

// the latest pass that has started, which a pass event of the search back belongs to
Job* Harness::running_pass()
{
    auto job = std::find_if(jobs.rbegin(), jobs.rend(), [](const Job& entry) {
        return entry.kind == Job::Kind::pass && entry.started;
    });
    return job == jobs.rend() ? nullptr : &*job;
}

void Harness::event(int kind, int argument, double time)
{
    now = time;
    switch (kind) {
    case event_reset_start:
        reset_starts[argument]++;
        note("%s domain reset starts", domain_names[argument]);
        if (argument == job_done_target) {
            auto running = std::find_if(jobs.begin(), jobs.end(), [](const Job& job) {
                return !(job.kind == Job::Kind::dump && job.hardware_done);
            });
            if (running == jobs.end() || running->kind == Job::Kind::dump || !running->hardware_done)
                fail("the %s reset missed the time between a job's end in the search domain and its closing record",
                     domain_names[argument]);
            job_done_target = -1;
        }
        if (argument == hram && build_target) {
            build_target = false;
            auto running = std::find_if(jobs.begin(), jobs.end(), [](const Job& job) { return !job.hardware_done; });
            if (running == jobs.end() || running->kind != Job::Kind::build || !running->started)
                fail("the HyperRAM reset came while no build was running");
        }
        if (argument == search && end_record_target) {
            end_record_target = false;
            if (record.empty() || (record[0] >> 28) != 0x2 || jobs.empty() || jobs.front().kind != Job::Kind::pass) {
                fail("the search reset came while no end-of-pass record was on its way to the host");
            } else {
                note("search reset after %zu words of the end-of-pass record had reached the host", record.size());
                jobs.front().end_record_cut = true;
                jobs.front().closing = closing_target;
            }
        }
        if (argument == search && dump_end_target) {
            dump_end_target = false;
            if (jobs.empty() || jobs.front().kind != Job::Kind::dump || !jobs.front().hardware_done
                || jobs.front().dump_words.empty())
                fail("the search reset came while no finished dump was on its way to the host");
        }
        if (argument == bridge) {
            awaiting_resync = true;
            bridge_reset_time = now;
            for (Job& job : jobs)
                job.bridge_reset = true;
            for (Read& read : reads)
                if (!read.survives_reset)
                    read.lost = true;
        }
        if (argument == hram)
            abort_running(hram);
        if (argument == search)
            search_reset();
        if (argument == hram)
            hram_resets_since_commit++;
        break;
    case event_reset_end:
        note("%s domain reset ends", domain_names[argument]);
        if (argument == bridge)
            bridge_releases++;
        if (argument == tx)
            tx_release = time;
        break;
    case event_upstream_epoch:
        upstream_epoch(argument);
        break;
    case event_lock_loss:
        note("PLL C loses its lock, forced %s", argument == lock_refusal ? "after a refused offer"
             : argument == lock_word ? "after the chip took the aimed word"
             : argument == lock_end_record ? "after the chip took the last word of an end-of-pass record"
             : "so that ft_wr_n rises in the chip's setup window");
        break;
    case event_read_at_fall: {
        read_start_target = false;
        auto dump = std::find_if(jobs.begin(), jobs.end(), [](const Job& job) {
            return job.kind == Job::Kind::dump && !job.hardware_done;
        });
        if (dump == jobs.end()) {
            fail("a dump's read started around a HyperRAM reset while the harness expected no dump");
            break;
        }
        dump->read_aimed = true;
        dump->read_at_fall = argument;
        note("the dump's read started %d cycles %s cycle F, so it must %s", std::abs(argument),
             argument < 0 ? "before" : "after", argument < 0 ? "end with the error word" : "deliver every word");
        break;
    }
    case event_dump_read_end: {
        auto dump = std::find_if(jobs.begin(), jobs.end(), [](const Job& job) {
            return job.kind == Job::Kind::dump && !job.hardware_done;
        });
        if (dump == jobs.end()) {
            fail("a dump's read ended while the harness expected no dump");
            break;
        }
        dump->hram_cut = argument != 0;
        if (dump->read_aimed && dump->hram_cut != (dump->read_at_fall < 0))
            fail("the read that started %d cycles %s cycle F ended %s the error word", std::abs(dump->read_at_fall),
                 dump->read_at_fall < 0 ? "before" : "after", dump->hram_cut ? "with" : "without");
        if (dump->hram_cut)
            note("the dump's read ended with the error word, so the dump ends with the blocks before the cut");
        break;
    }
    case event_forced_reset:
        note("HyperRAM reset forced on its synchronizer %.3f ns before a rising edge of hram_clk_90",
             argument / 1000.0);
        break;
    case event_hram_busy_at_reset:
        if (argument >= 0)
            note("HyperRAM reset during a transaction, %d data bytes in", argument);
        else
            note("HyperRAM reset between transactions");
        if (hram_write_target && argument < 0)
            fail("the HyperRAM reset missed the write burst it was aimed at");
        hram_write_target = false;
        break;
    case event_reset_request:
        note("RESET_CONTROL write for the %s domain", domain_names[argument]);
        break;
    case event_board_reset:
        note("board reset, rst_n low for %d ns", argument);
        break;
    case event_frame_at_reset:
        if (argument >= 0)
            note("receive reset at byte %d of a frame", argument);
        else
            note("receive reset between frames");
        break;
    case event_pass_start:
        for (Job& job : jobs)
            if (job.kind == Job::Kind::pass && !job.started) {
                job.started = true;
                job.start_time = time;
                break;
            }
        break;
    case event_last_query: {
        Job* job = running_pass();
        if (!job) {
            fail("the front took a last query while no pass was running");
            break;
        }
        job->last_queries++;
        job->last_query_time = time;
        job->last_query_cycle = uint32_t(argument);
        break;
    }
    case event_stop: {
        Job* job = running_pass();
        if (!job) {
            fail("a stream stopped a batch while no pass was running");
            break;
        }
        job->stops++;
        job->stops_mid_bucket += argument ? 1 : 0;
        break;
    }
    case event_build_start:
        for (Job& job : jobs)
            if (job.kind == Job::Kind::build && !job.started) {
                job.started = true;
                break;
            }
        break;
    case event_job_done:
    case event_dump_done:
        for (Job& job : jobs)
            if (!job.hardware_done) {
                job.hardware_done = true;
                break;
            }
        break;
    case event_commit_done:
        commit_done();
        break;
    default:
        break;
    }
}

// Each reply names its requester, so it is matched to its own request and
// never stands in for another.
void Harness::transmitted(int port, bool good, const std::vector<uint8_t>& frame, double start)
{
    char name_port = char('A' + port);
    if (!good) {
        if (reset_starts[tx] == 0) {
            fail("port %c transmitted a frame with a bad FCS or length", name_port);
        } else {
            damaged_frames[port]++;
            note("port %c transmitted a damaged frame after a transmit reset", name_port);
        }
        return;
    }
    note("port %c transmitted a frame of %zu bytes", name_port, frame.size());
    tb::ArpCheck check = tb::check_arp_reply(frame, address[port], port);
    if (!check.reply) {
        fail("port %c transmitted a frame that is not a correct ARP reply: %s", name_port, check.problem.c_str());
        return;
    }
    std::deque<ArpRequest>& asked = arp_expected[port];
    auto request = std::find_if(asked.begin(), asked.end(),
                                [&](const ArpRequest& entry) { return entry.requester == check.requester_ip; });
    if (request == asked.end()) {
        fail("port %c sent an ARP reply to %08x that no open request asked for", name_port, check.requester_ip);
        return;
    }
    if (request->cut)
        fail("port %c answered the request whose reply the transmit reset was aimed to cut", name_port);
    if (request->release) {
        double after = start - tx_release;
        if (tx_release < 0 || after < 0 || after > 128.0)
            fail("the reply due at the transmit release started %.1f ns after it, not within 16 transmit cycles",
                 after);
        else
            note("the reply due at the transmit release started %.1f ns after it", after);
    }
    if (now - request->asked > 100e3)
        fail("ARP reply on port %c came %.1f us after the request", name_port, (now - request->asked) / 1000.0);
    asked.erase(request);
    ports[port].arp_replies++;
}

int Harness::finish(int model_errors)
{
    if (model_errors)
        fail("the PHY, HyperRAM and FT601 models reported %d protocol errors", model_errors);
    for (const Job& job : jobs) {
        if (job.kind == Job::Kind::dump && job.bridge_reset && job.hardware_done)
            note("dump cut by a bridge reset delivered %u of %u slots", job.dump_received, job.dump_slots);
        else if (job.kind == Job::Kind::dump && job.hram_cut && job.hardware_done)
            note("dump cut by a HyperRAM reset delivered %u of %u slots", job.dump_received, job.dump_slots);
        else if (job.dump_search_cut)
            note("dump cut by a search reset delivered %u of %u slots", job.dump_received, job.dump_slots);
        else if (job.end_record_whole && job.closing == Closing::required)
            fail("pass %u got no closing record after its end-of-pass record", job.sequence);
        else if (job.end_record_whole)
            note("pass %u: no closing record after its end-of-pass record", job.sequence);
        else
            fail("no final record for %s (line %d)", job.title.c_str(), job.line);
    }
    for (const Read& read : reads)
        if (!read.lost)
            fail("no response to the read of 0x%04x (%s)", read.address, read.what.c_str());
    if (!record.empty())
        fail("%zu words of an incomplete record at the end", record.size());
    for (const MatchRead& read : match_reads)
        fail("register 0x%04x reads 0x%08x, which no end-of-pass record gave", read.address, read.value);
    for (int port = 0; port < 2; port++) {
        for (const ArpRequest& request : arp_expected[port])
            if (!request.optional && !request.cut)
                fail("ARP request on port %c from %08x got no reply", 'A' + port, request.requester);
        if (cut_wanted[port] && damaged_frames[port] == 0)
            fail("no reply on port %c was cut by the transmit reset", 'A' + port);
    }
    if (resyncs + resyncs_cut != bridge_releases)
        fail("%u resynchronization records and %u cut by a later reset for %u bridge resets", resyncs, resyncs_cut,
             bridge_releases);
    if (closing_twice_target && !closing_twice_seen)
        fail("the lock loss after the last word of an end-of-pass record did not make that record arrive twice");
    if (read_start_target)
        fail("the HyperRAM reset aimed at a read start never came");

    if (report_passes)
        print_pass_table();

    bool passed = failures.empty();
    std::printf("%s %s", passed ? "PASS" : "FAIL", name.c_str());
    if (!passed)
        std::printf(": %zu problems", failures.size());
    std::printf("\n%d passed, %d failed\n", passed ? 1 : 0, passed ? 0 : 1);
    std::fflush(stdout);
    return passed ? 0 : 1;
}

}

extern "C" {

int tb_start(const char* scenario, const char* options)
{
    return harness.start(scenario, options) ? 0 : 1;
}

int tb_next_action(int* arguments, double* value)
{
    ActionRecord action;
    int code = harness.next(action);
    for (int i = 0; i < 8; i++)
        arguments[i] = action.arguments[i];
    *value = action.value;
    return code;
}

int tb_frame_byte(int index)
{
    if (index < 0 || size_t(index) >= harness.frame_bytes.size())
        return 0;
    return harness.frame_bytes[index];
}

void tb_frame_done(int port, int lost, double time)
{
    harness.now = time;
    harness.frame_done(port, lost != 0);
}

// the fill buffer's valid flag before a commit, which only a HyperRAM reset may clear
void tb_fill_valid(int valid)
{
    if (!valid && harness.hram_resets_since_commit == 0)
        harness.fail("the fill buffer is not valid before a commit, with no HyperRAM reset");
    if (!valid && harness.hram_resets_since_commit)
        harness.note("the fill buffer lost a write burst to the HyperRAM reset");
    harness.device.writer.fill.valid = valid != 0;
    harness.hram_resets_since_commit = 0;
}

void tb_commit_fill(int* count_a, int* count_b)
{
    *count_a = int(harness.device.writer.fill.count(0));
    *count_b = int(harness.device.writer.fill.count(1));
}

void tb_upstream_word(int word, double time)
{
    harness.now = time;
    harness.upstream(uint32_t(word));
}

void tb_note_read(int address, int poll)
{
    if (!poll)
        return;
    Read read;
    read.address = uint32_t(address);
    read.poll = true;
    harness.reads.push_back(read);
}

void tb_expect_checked_read(int address, int expected)
{
    Read read;
    read.address = uint32_t(address);
    read.known = true;
    read.expected = uint32_t(expected);
    read.what = "read sent while the domain was in reset";
    read.survives_reset = true;
    harness.reads.push_back(read);
}

int tb_take_read(int address, int* value)
{
    auto found = harness.poll_values.find(uint32_t(address));
    if (found != harness.poll_values.end() && !found->second.empty()) {
        *value = int(found->second.front());
        found->second.pop_front();
        return 1;
    }
    for (const Read& read : harness.reads)
        if (read.poll && read.address == uint32_t(address) && read.lost && !harness.awaiting_resync)
            return 2;
    return 0;
}

std::vector<uint8_t> transmitted[2];

void tb_transmit_byte(int port, int data)
{
    transmitted[port].push_back(uint8_t(data));
}

void tb_transmit_end(int port, int good, double time, double start)
{
    harness.now = time;
    std::vector<uint8_t> frame = transmitted[port];
    transmitted[port].clear();
    harness.transmitted(port, good != 0, frame, start);
}

// jobs, reads and ARP replies still to come
int tb_outstanding()
{
    size_t replies = 0;
    for (const auto& asked : harness.arp_expected)
        replies += std::count_if(asked.begin(), asked.end(),
                                 [](const ArpRequest& request) { return !request.optional && !request.cut; });
    // a dump cut by a bridge reset has no last record to wait for once the hardware has finished it
    size_t cut = std::count_if(harness.jobs.begin(), harness.jobs.end(), [](const Job& job) {
        return (job.kind == Job::Kind::dump && (job.bridge_reset || job.hram_cut) && job.hardware_done)
            || job.dump_search_cut
            || (job.end_record_whole && job.closing != Closing::required);
    });
    return int(harness.jobs.size() - cut + replies
               + std::count_if(harness.reads.begin(), harness.reads.end(), [](const Read& read) { return !read.lost; }));
}

// the testbench's watch of the pass time bound, taken when a pass job ends in the search domain
void tb_pass_bound(int raise_cycle, int cutoff_cycle, int census_taken, int raise_limit, int cutoff_limit,
                   int census_limit, double time)
{
    harness.now = time;
    auto running = std::find_if(harness.jobs.begin(), harness.jobs.end(), [](const Job& job) {
        return !job.hardware_done;
    });
    if (running == harness.jobs.end() || running->kind != Job::Kind::pass) {
        harness.fail("a pass ended in the search domain while the harness expected no pass");
        return;
    }
    Job& job = *running;
    job.bound_reported = true;
    job.raise_cycle = uint32_t(raise_cycle);
    job.cutoff_cycle = uint32_t(cutoff_cycle);
    job.census_taken = uint32_t(census_taken);
    if (job.aborted || job.refused_after_abort)
        return;
    std::array<uint32_t, 3> taken = {uint32_t(raise_limit), uint32_t(cutoff_limit), uint32_t(census_limit)};
    std::array<uint32_t, 3> queued = {job.parameters.raise_limit, job.parameters.cutoff_limit,
                                      job.parameters.census_limit};
    const char* const names[] = {"RAISE_LIMIT", "CUTOFF_LIMIT", "CENSUS_LIMIT"};
    for (int i = 0; i < 3; i++)
        if (taken[i] != queued[i])
            harness.fail("pass %u ran with %s %u, the value at its queueing was %u", job.sequence, names[i], taken[i],
                         queued[i]);
}

int tb_results_received()
{
    if (harness.jobs.empty() || harness.jobs.front().kind != Job::Kind::pass)
        return 0;
    return int(harness.jobs.front().results.size());
}

void tb_event(int kind, int argument, double time)
{
    harness.event(kind, argument, time);
}

int tb_expected_slot(int index, long long* word)
{
    const knn::Scan& scan = harness.device.writer.search;
    uint32_t count_a = scan.count(0);
    uint32_t count_b = scan.count(1);
    uint32_t slot;
    if (uint32_t(index) < count_a)
        slot = uint32_t(index);
    else if (uint32_t(index) < count_a + count_b)
        slot = knn::port_slots + uint32_t(index) - count_a;
    else
        return 0;
    *word = (long long)knn::slot_word(scan.slot(slot));
    return int(slot) + 1;
}

void tb_fail(const char* message, double time)
{
    harness.now = time;
    harness.fail("%s", message);
}

void tb_note(const char* message, double time)
{
    harness.now = time;
    harness.note("%s", message);
}

double tb_oscillator_ppm()
{
    return harness.oscillator_ppm;
}

// words of a record of this type that have reached the host so far, 0 between records
int tb_record_words(int type)
{
    if (harness.discarding || harness.record.empty() || int(harness.record[0] >> 28) != type)
        return 0;
    return int(harness.record.size());
}

int tb_resyncs()
{
    return int(harness.resyncs);
}

int tb_dump_blocks()
{
    if (harness.jobs.empty() || harness.jobs.front().kind != Job::Kind::dump)
        return 0;
    return int(harness.jobs.front().dump_blocks);
}

// read bursts of one read of the whole scan, 16 slots each, which a build makes twice
int tb_scan_bursts()
{
    const knn::Scan& scan = harness.device.writer.search;
    return int((scan.count(0) + 15) / 16 + (scan.count(1) + 15) / 16);
}

int tb_finish(int model_errors)
{
    return harness.finish(model_errors);
}

}
