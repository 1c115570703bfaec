#include "estimate.h"
#include "scenario.h"

#include <cstdio>
#include <cstdlib>
#include <cstring>
#include <fstream>
#include <iostream>
#include <string>

using namespace knn;

namespace {

class EstimateHook : public PassHook {
public:
    EstimatorConfig config;
    bool enabled = true;
    bool summary = false;
    uint64_t mismatches = 0;

    PassCounts pass(const Scan& scan, const Keyframe& keyframe, const PassParameters& parameters,
                    const PassResult& result) override
    {
        if (!enabled || result.status != status_complete)
            return PassCounts();
        PassEstimate estimate = estimate_pass(scan, keyframe, parameters, result, config);
        PassCounts counts = pass_counts(estimate);
        if (estimate.result_mismatches)
            std::fprintf(stderr, "pass %u: %llu lane results differ from the full search\n", parameters.sequence,
                         static_cast<unsigned long long>(estimate.result_mismatches));
        mismatches += estimate.result_mismatches;
        if (summary) {
            std::fprintf(stderr,
                         "pass %u: queries %u, census rung %d, census %llu cycles, samples %u%s, M %llu at the search "
                         "start, %llu at most, %llu cycles left out of T', raise at %llu, cutoff at %llu, raised %zu, "
                         "unsearched %zu, end record %llu, last word %llu cycles (%.3f ms)\n",
                         parameters.sequence, scan.size(), estimate.rung,
                         static_cast<unsigned long long>(estimate.census.end), estimate.census_taken,
                         estimate.census_cut ? " (cut)" : "", static_cast<unsigned long long>(estimate.monitor_start),
                         static_cast<unsigned long long>(estimate.monitor_peak),
                         static_cast<unsigned long long>(estimate.monitor_left_out),
                         static_cast<unsigned long long>(estimate.raise_cycle),
                         static_cast<unsigned long long>(estimate.cutoff_cycle), estimate.raised.size(),
                         estimate.unsearched.size(),
                         static_cast<unsigned long long>(estimate.end_record_written),
                         static_cast<unsigned long long>(estimate.last_word_out),
                         double(estimate.last_word_out) / config.search_clock * 1e3);
            BoundRecords records = estimate.records();
            std::fprintf(stderr,
                         "pass %u: Q %llu, tail %llu cycles (%.3f ms), G %llu at Q, %llu at most, %llu cycles left out "
                         "of U, tail_raise at %llu, tail_cutoff at %llu, %llu batches stopped, records raised %u by "
                         "pass_raise and %u by tail_raise, unsearched %u by pass_cutoff, %u by tail_cutoff and %u in "
                         "stopped batches, tail bound %s, pass bound %s\n",
                         parameters.sequence, static_cast<unsigned long long>(estimate.last_query_read),
                         static_cast<unsigned long long>(estimate.tail()),
                         double(estimate.tail()) / config.search_clock * 1e3,
                         static_cast<unsigned long long>(estimate.tail_monitor_start),
                         static_cast<unsigned long long>(estimate.tail_monitor_peak),
                         static_cast<unsigned long long>(estimate.tail_left_out),
                         static_cast<unsigned long long>(estimate.tail_raise_cycle),
                         static_cast<unsigned long long>(estimate.tail_cutoff_cycle),
                         static_cast<unsigned long long>(estimate.batches_stopped), records.pass_raised,
                         records.tail_raised, records.pass_unsearched, records.tail_unsearched, records.stopped,
                         estimate.tail_bound_met() ? "met" : "missed", estimate.pass_bound_met() ? "met" : "missed");
        }
        return counts;
    }
};

void usage()
{
    std::fprintf(stderr,
                 "usage: knn_model [--host-rate MBPS] [--host-pause CYCLES] [--lanes N] [--match-limit R] "
                 "[--raise-limit CYCLES] [--cutoff-limit CYCLES] [--census-limit CYCLES] [--tail-raise-limit G] "
                 "[--tail-limit G] [--tail-pace-limit WORDS] [--no-tail-bound] [--no-estimate] [--summary] scenario "
                 "[expected]\n");
}

bool register_option(const std::string& option, const char* text, Registers& registers)
{
    char* end = nullptr;
    unsigned long value = std::strtoul(text, &end, 0);
    if (*end != '\0' || value > 0xFFFFF)
        return false;
    uint32_t number = static_cast<uint32_t>(value);
    bool tail = option.rfind("--tail-", 0) == 0;
    if (tail && number > 0x1FFFF)
        return false;
    if (option == "--tail-raise-limit") {
        registers.tail_raise_limit = number;
    } else if (option == "--tail-limit") {
        registers.tail_limit = number;
    } else if (option == "--tail-pace-limit") {
        registers.tail_pace_limit = number;
    } else if (option == "--match-limit") {
        if (number > 0xFFFF)
            return false;
        registers.match_enable = true;
        registers.match_distance = number;
    } else if (option == "--raise-limit") {
        registers.raise_limit = number;
    } else if (option == "--cutoff-limit") {
        registers.cutoff_limit = number;
    } else {
        registers.census_limit = number;
    }
    return true;
}

}

int main(int argc, char** argv)
{
    EstimateHook hook;
    Registers registers;
    std::string scenario_path;
    std::string output_path;

    for (int i = 1; i < argc; i++) {
        std::string option = argv[i];
        if (option == "--host-rate" && i + 1 < argc) {
            hook.config.host_rate = std::atof(argv[++i]) * 1e6;
        } else if (option == "--lanes" && i + 1 < argc) {
            int lanes = std::atoi(argv[++i]);
            if (lanes < 7 || lanes % 7 != 0) {
                std::fprintf(stderr, "knn_model: lanes must be a multiple of seven\n");
                return 2;
            }
            hook.config.streams = lanes / 7;
        } else if (option == "--host-pause" && i + 1 < argc) {
            hook.config.host_pause = std::atoi(argv[++i]);
        } else if (option == "--no-tail-bound") {
            hook.config.tail_bound = false;
        } else if (option == "--no-estimate") {
            hook.enabled = false;
        } else if (option == "--summary") {
            hook.summary = true;
        } else if ((option == "--match-limit" || option == "--raise-limit" || option == "--cutoff-limit"
                    || option == "--census-limit" || option == "--tail-raise-limit" || option == "--tail-limit"
                    || option == "--tail-pace-limit") && i + 1 < argc) {
            if (!register_option(option, argv[++i], registers)) {
                std::fprintf(stderr, "knn_model: bad value for %s\n", option.c_str());
                return 2;
            }
        } else if (!option.empty() && option[0] == '-') {
            usage();
            return 2;
        } else if (scenario_path.empty()) {
            scenario_path = option;
        } else if (output_path.empty()) {
            output_path = option;
        } else {
            usage();
            return 2;
        }
    }
    if (scenario_path.empty()) {
        usage();
        return 2;
    }

    std::ifstream input(scenario_path);
    if (!input) {
        std::fprintf(stderr, "knn_model: cannot open %s\n", scenario_path.c_str());
        return 1;
    }
    std::vector<Step> steps;
    std::string error;
    if (!parse_scenario(input, steps, error)) {
        std::fprintf(stderr, "knn_model: %s: %s\n", scenario_path.c_str(), error.c_str());
        return 1;
    }

    Device device;
    device.registers = registers;
    std::vector<Section> sections;
    if (!device.run(steps, &hook, sections, error)) {
        std::fprintf(stderr, "knn_model: %s: %s\n", scenario_path.c_str(), error.c_str());
        return 1;
    }

    if (output_path.empty()) {
        write_sections(std::cout, sections);
        std::cout.flush();
        if (!std::cout) {
            std::fprintf(stderr, "knn_model: write failed\n");
            return 1;
        }
    } else {
        std::ofstream output(output_path);
        write_sections(output, sections);
        output.close();
        if (!output) {
            std::fprintf(stderr, "knn_model: cannot write %s\n", output_path.c_str());
            return 1;
        }
    }
    if (hook.mismatches) {
        std::fprintf(stderr, "knn_model: the estimator's lanes disagree with the model\n");
        return 1;
    }
    return 0;
}
