#include <cstdio>
#include <cstdlib>
#include <cstring>
#include <fstream>
#include <sstream>
#include <string>
#include <vector>

// the harness's entry points, as tb_top.sv imports them
extern "C" {
int tb_start(const char* scenario, const char* options);
int tb_next_action(int* arguments, double* value);
int tb_frame_byte(int index);
void tb_frame_done(int port, int lost, double time_ns);
void tb_upstream_word(int word, double time_ns);
void tb_note_read(int address, int poll);
void tb_commit_fill(int* count_a, int* count_b);
void tb_fill_valid(int valid);
void tb_event(int kind, int argument, double time_ns);
int tb_outstanding();
void tb_fail(const char* message, double time_ns);
int tb_finish(int model_errors);
}

namespace {

enum Action {
    action_end = 0,
    action_frame = 1,
    action_commit = 4,
    action_reset = 8,
    action_stop_clock = 9,
    action_ppm = 10,
    action_check_memory = 14,
    action_port_back = 15,
    action_ready = 17,
    action_arm_release = 18,
    action_mdio = 19,
    action_fill_wait = 20,
    action_release_read = 21,
};

const int event_commit_done = 8;

void usage()
{
    std::fprintf(stderr, "usage: knn_smoke script <scenario> <script> [options]\n"
                         "       knn_smoke check <scenario> <log> [options]\n");
}

// The smoke director has no DPI, so the harness plans the run here and the
// director reads the actions from a file. A frame is taken as sent and a
// commit as done at once, which is the order the director keeps.
int write_script(const std::string& scenario, const std::string& path, const std::string& options)
{
    if (tb_start(scenario.c_str(), options.c_str()) != 0)
        return 1;
    std::ofstream output(path);
    if (!output) {
        std::fprintf(stderr, "knn_smoke: cannot write %s\n", path.c_str());
        return 1;
    }

    int count = 0;
    for (;;) {
        int arguments[8] = {};
        double value = 0.0;
        int before = tb_outstanding();
        int code = tb_next_action(arguments, &value);
        int expected = tb_outstanding() - before;

        switch (code) {
        case action_reset:
        case action_stop_clock:
        case action_ppm:
        case action_check_memory:
        case action_port_back:
        case action_arm_release:
        case action_mdio:
        case action_release_read:
            std::fprintf(stderr, "knn_smoke: %s: action %d is not supported by the smoke director\n",
                         scenario.c_str(), code);
            return 1;
        default:
            break;
        }

        std::vector<int> bytes;
        if (code == action_frame) {
            for (int i = 0; i < arguments[1]; i++)
                bytes.push_back(tb_frame_byte(i));
            int before_frame = tb_outstanding();
            tb_frame_done(arguments[0], 0, 0.0);
            if (tb_outstanding() != before_frame) {
                std::fprintf(stderr, "knn_smoke: %s: ARP requests are not supported by the smoke director\n",
                             scenario.c_str());
                return 1;
            }
        }
        if (code == action_commit || code == action_fill_wait)
            tb_commit_fill(&arguments[6], &arguments[7]);
        if (code == action_commit) {
            tb_fill_valid(1);
            tb_event(event_commit_done, 0, 0.0);
        }

        output << code;
        for (int argument : arguments)
            output << ' ' << argument;
        char number[40];
        std::snprintf(number, sizeof number, " %.6f %d %zu", value, expected, bytes.size());
        output << number;
        for (int byte : bytes) {
            std::snprintf(number, sizeof number, " %02x", byte);
            output << number;
        }
        output << '\n';
        count++;
        if (code == action_end)
            break;
    }
    std::printf("knn_smoke: %d actions written to %s\n", count, path.c_str());
    return output ? 0 : 1;
}

// Replays the log of the smoke director through the harness in the order of
// its calls, so that every record is judged as in the top-level testbench.
int check_log(const std::string& scenario, const std::string& path, const std::string& options)
{
    if (tb_start(scenario.c_str(), options.c_str()) != 0)
        return 1;
    std::ifstream input(path);
    if (!input) {
        std::printf("FAIL smoke: cannot open the simulation log %s\n", path.c_str());
        std::printf("0 passed, 1 failed\n");
        return 1;
    }

    std::string line;
    int number = 0;
    bool finished = false;
    int model_errors = 0;
    while (std::getline(input, line)) {
        number++;
        std::istringstream fields(line);
        std::string kind;
        fields >> kind;
        bool ok = true;
        if (kind == "action") {
            int code = -1;
            ok = bool(fields >> code);
            int arguments[8] = {};
            double value = 0.0;
            int planned = tb_next_action(arguments, &value);
            if (ok && planned != code) {
                std::string text = "log line " + std::to_string(number) + ": the director took action "
                                 + std::to_string(code) + " where the harness plans " + std::to_string(planned);
                tb_fail(text.c_str(), 0.0);
            }
        } else if (kind == "frame_done") {
            int port = 0, lost = 0;
            double time = 0.0;
            ok = bool(fields >> port >> lost >> time);
            if (ok)
                tb_frame_done(port, lost, time);
        } else if (kind == "upstream") {
            std::string word;
            double time = 0.0;
            ok = bool(fields >> word >> time);
            if (ok)
                tb_upstream_word(int(std::strtoul(word.c_str(), nullptr, 16)), time);
        } else if (kind == "note_read") {
            std::string address;
            ok = bool(fields >> address);
            if (ok)
                tb_note_read(int(std::strtoul(address.c_str(), nullptr, 16)), 1);
        } else if (kind == "fill_valid") {
            int valid = 0;
            ok = bool(fields >> valid);
            if (ok)
                tb_fill_valid(valid);
        } else if (kind == "event") {
            int code = 0, argument = 0;
            double time = 0.0;
            ok = bool(fields >> code >> argument >> time);
            if (ok)
                tb_event(code, argument, time);
        } else if (kind == "fail") {
            double time = 0.0;
            ok = bool(fields >> time);
            std::string message;
            std::getline(fields, message);
            if (ok)
                tb_fail(message.c_str() + (message.empty() ? 0 : 1), time);
        } else if (kind == "finish") {
            ok = bool(fields >> model_errors);
            finished = ok;
        } else if (kind.empty() || kind == "note") {
            continue;
        } else {
            ok = false;
        }
        if (!ok) {
            std::string text = "log line " + std::to_string(number) + " cannot be read: " + line;
            tb_fail(text.c_str(), 0.0);
        }
        if (finished)
            break;
    }
    if (!finished)
        tb_fail("the simulation log ends before the director finished", 0.0);
    return tb_finish(model_errors);
}

}

int main(int argc, char** argv)
{
    if (argc < 4) {
        usage();
        return 2;
    }
    std::string command = argv[1];
    std::string options;
    for (int i = 4; i < argc; i++)
        options += std::string(i > 4 ? " " : "") + argv[i];
    if (command == "script")
        return write_script(argv[2], argv[3], options);
    if (command == "check")
        return check_log(argv[2], argv[3], options);
    usage();
    return 2;
}
