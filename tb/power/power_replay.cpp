#include <cstdint>
#include <cstdio>
#include <cstdlib>
#include <fstream>
#include <memory>
#include <sstream>
#include <string>

#include "Vescolar_fe.h"
#include "verilated.h"
#include "verilated_saif_c.h"

typedef unsigned __int128 Word;

static std::string plusarg(VerilatedContext* context, const char* name) {
    const std::string match = context->commandArgsPlusMatch(name);
    const std::string prefix = std::string("+") + name + "=";
    if (match.compare(0, prefix.size(), prefix) != 0) return "";
    return match.substr(prefix.size());
}

static Word parse_hex(const std::string& text) {
    Word value = 0;
    for (char digit : text) {
        const int nibble = digit <= '9' ? digit - '0' : (digit | 0x20) - 'a' + 10;
        value = (value << 4) | static_cast<Word>(nibble & 0xf);
    }
    return value;
}

static uint64_t field(Word word, int low, int width) {
    return static_cast<uint64_t>(word >> low) & (width == 64 ? ~0ULL : ((1ULL << width) - 1));
}

// INPUT AND OUTPUT ORDER
// The same order as the record written by power_harness.sv, most significant bit first.
static void apply(Vescolar_fe* top, Word word) {
    top->clk = field(word, 94, 1);
    top->ring_clk = field(word, 93, 1);
    top->rst_n = field(word, 92, 1);
    top->ring_rst_n = field(word, 91, 1);
    top->rf_valid = field(word, 90, 1);
    top->rf_pulse_start = field(word, 89, 1);
    top->rf_ensemble_start = field(word, 88, 1);
    top->rf_data = field(word, 24, 64);
    top->result_ready = field(word, 23, 1);
    top->ring_in = field(word, 15, 8);
    top->test_mode = field(word, 14, 1);
    top->test_scan_enable = field(word, 13, 1);
    top->test_scan_in = field(word, 2, 11);
    top->test_mbist_enable = field(word, 1, 1);
    top->test_mbist_start = field(word, 0, 1);
}

static uint64_t observed(Vescolar_fe* top) {
    return (static_cast<uint64_t>(top->result_data) << 11) | (static_cast<uint64_t>(top->result_valid) << 10)
           | (static_cast<uint64_t>(top->ring_out) << 2) | (static_cast<uint64_t>(top->test_mbist_done) << 1)
           | static_cast<uint64_t>(top->test_mbist_fail);
}

int main(int argc, char** argv) {
    auto context = std::make_unique<VerilatedContext>();
    context->commandArgs(argc, argv);
    context->traceEverOn(true);
    auto top = std::make_unique<Vescolar_fe>(context.get(), "TOP");

    const std::string record_path = plusarg(context.get(), "power_record");
    const std::string prefix = plusarg(context.get(), "activity_prefix");
    const uint64_t start = std::strtoull(plusarg(context.get(), "activity_start_ps").c_str(), nullptr, 10);
    const uint64_t end = std::strtoull(plusarg(context.get(), "activity_end_ps").c_str(), nullptr, 10);
    std::ifstream record(record_path);
    if (!record || prefix.empty() || end <= start) {
        std::fprintf(stderr, "replay: +power_record=FILE +activity_prefix=PATH +activity_start_ps and a later "
                             "+activity_end_ps are needed\n");
        return 2;
    }

    // The SAIF writer counts the first value of every bit that is high at open as a toggle. A snapshot file
    // opened and closed at the window start records exactly those bits, so the window file can be corrected.
    std::unique_ptr<VerilatedSaifC> window;
    enum { waiting, capturing, captured } state = waiting;
    uint64_t now = 0;
    uint64_t dumped = 0;
    uint64_t samples = 0;
    uint64_t mismatches = 0;
    std::string line;

    while (std::getline(record, line)) {
        std::istringstream fields(line);
        std::string kind;
        uint64_t time;
        std::string value;
        if (!(fields >> kind >> time >> value) || time < now) {
            std::fprintf(stderr, "replay: record line not understood: %s\n", line.c_str());
            return 2;
        }

        // WINDOW EDGES
        if (state == waiting && time > start) {
            VerilatedSaifC snapshot;
            top->trace(&snapshot, 99);
            snapshot.open((prefix + "_start.saif").c_str());
            snapshot.dump(start);
            snapshot.close();
            window = std::make_unique<VerilatedSaifC>();
            top->trace(window.get(), 99);
            window->open((prefix + "_window.saif").c_str());
            window->dump(start);
            dumped = start;
            state = capturing;
        }
        if (state == capturing && time > end) {
            if (dumped < end) window->dump(end);
            window->close();
            state = captured;
        }

        // STEP
        now = time;
        context->time(now);
        if (kind == "I") {
            apply(top.get(), parse_hex(value));
            top->eval();
            if (state == capturing && now > dumped) {
                window->dump(now);
                dumped = now;
            }
        } else if (kind == "O") {
            samples++;
            const uint64_t expected = static_cast<uint64_t>(parse_hex(value));
            if (observed(top.get()) != expected && ++mismatches <= 10)
                std::printf("REPLAY MISMATCH at %llu ps: outputs %011llx, the RTL run had %011llx\n",
                            static_cast<unsigned long long>(now),
                            static_cast<unsigned long long>(observed(top.get())),
                            static_cast<unsigned long long>(expected));
        } else {
            std::fprintf(stderr, "replay: record line not understood: %s\n", line.c_str());
            return 2;
        }
    }

    top->final();
    std::printf("REPLAY samples %llu mismatches %llu\n", static_cast<unsigned long long>(samples),
                static_cast<unsigned long long>(mismatches));
    if (state != captured) {
        std::fprintf(stderr, "replay: the record ended before the activity window closed\n");
        return 3;
    }
    return mismatches == 0 && samples > 0 ? 0 : 4;
}
