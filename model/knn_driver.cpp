#include "estimate.h"
#include "scenario.h"

#include <cstdio>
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

    PassCounts pass(const Scan& scan, const Keyframe& keyframe, const PassParameters& parameters,
                    const PassResult& result) override
    {
        PassCounts counts;
        if (!enabled || result.status != status_complete)
            return counts;
        PassEstimate estimate = estimate_pass(scan, keyframe, parameters, result, config);
        counts.cycles = static_cast<uint32_t>(estimate.end_record_written);
        counts.words_streamed = static_cast<uint32_t>(std::min<uint64_t>(estimate.search.words, 0xFFFFFFFFu));
        counts.raised = estimate.raised;
        if (estimate.result_mismatches)
            std::fprintf(stderr, "pass %u: %llu lane results differ from the full search\n", parameters.sequence,
                         static_cast<unsigned long long>(estimate.result_mismatches));
        if (summary && parameters.progress_check)
            std::fprintf(stderr,
                         "pass %u: queries %u, rung %d, census %llu cycles, last word %llu cycles, %zu queries raised "
                         "from cycle %llu\n",
                         parameters.sequence, scan.size(), result.rung,
                         static_cast<unsigned long long>(estimate.census.end),
                         static_cast<unsigned long long>(estimate.last_word_out), estimate.raised.size(),
                         static_cast<unsigned long long>(estimate.switch_cycle));
        else if (summary)
            std::fprintf(stderr, "pass %u: queries %u, rung %d, census %llu cycles, last word %llu cycles\n",
                         parameters.sequence, scan.size(), result.rung,
                         static_cast<unsigned long long>(estimate.census.end),
                         static_cast<unsigned long long>(estimate.last_word_out));
        mismatches += estimate.result_mismatches;
        return counts;
    }

    uint64_t mismatches = 0;
};

void usage()
{
    std::fprintf(stderr,
                 "usage: knn_model [--host-rate MBPS] [--lanes N] [--no-estimate] [--summary] [--progress-check] "
                 "scenario [expected]\n");
}

}

int main(int argc, char** argv)
{
    EstimateHook hook;
    bool progress_check = false;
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
        } else if (option == "--no-estimate") {
            hook.enabled = false;
        } else if (option == "--summary") {
            hook.summary = true;
        } else if (option == "--progress-check") {
            progress_check = true;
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
    device.progress_check = progress_check;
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
