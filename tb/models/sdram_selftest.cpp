// SDRAM model self-test: a legal run, then one planted violation of each rule
#include <cstdio>
#include <functional>
#include <map>
#include <string>
#include <vector>

#include "sdram_model.hpp"

namespace {

using tb::SdramModel;
using tb::SdramPins;
using tb::SdramTiming;

constexpr uint64_t period_ps = 8000;

// The controller launches its pins on the mem clock, half a period before the
// SDRAM clock edge, and captures read data 9.85 ns after the edge before it.
constexpr uint64_t launch_lead_ps = 4000;
constexpr uint64_t capture_after_ps = 9850;

enum Op { nop, act, rd, wr, pre, ref, lmr, bst };

// A cycle-level controller that runs a script of commands
class Driver {
public:
    explicit Driver(SdramModel& model) : model_(model) {}

    uint64_t cycle() const { return cycle_; }

    void command(Op op, unsigned ba = 0, unsigned address = 0, unsigned dqm = 0) {
        SdramPins pins;
        pins.cke = cke_;
        pins.cs_n = op == nop;
        pins.ras_n = !(op == act || op == pre || op == ref || op == lmr);
        pins.cas_n = !(op == rd || op == wr || op == ref || op == lmr);
        pins.we_n = !(op == wr || op == pre || op == lmr || op == bst);
        pins.ba = ba;
        pins.address = address;
        pins.dqm = dqm;
        if (op == wr) write_left_ = 8;
        if (op == rd || op == pre || op == bst) write_left_ = 0;
        if (write_left_ > 0) {
            pins.dq = next_write_;
            pins.dq_enable = 0xFFFF;
            pins.dqm = write_dqm_;
        }
        step(pins);
    }

    void nops(unsigned count) {
        for (unsigned i = 0; i < count; ++i) command(nop);
    }

    // Write data for the burst that starts with the next WRITE
    std::vector<uint16_t> write_data;
    unsigned write_dqm_ = 0;
    bool cke_ = true;
    int64_t pin_shift_ps = 0;  // planted setup or hold error on the next edge only

    // Read data expected at an edge (masked bytes are not compared)
    void expect(uint64_t edge, uint16_t value, uint16_t mask = 0xFFFF) { expected_[edge] = {value, mask}; }
    unsigned data_errors = 0;
    unsigned words_compared = 0;

private:
    void step(SdramPins pins) {
        ++cycle_;
        uint64_t edge = cycle_ * period_ps;
        if (write_left_ > 0) {
            unsigned index = 8 - write_left_;
            pins.dq = index < write_data.size() ? write_data[index] : 0;
            --write_left_;
        }
        model_.pins_changed(edge - launch_lead_ps + pin_shift_ps, pins);
        model_.clock_edge(edge, pins);
        pin_shift_ps = 0;
        uint64_t capture = edge - period_ps + capture_after_ps;
        auto found = expected_.find(cycle_);
        tb::SdramDrive bus = model_.drive(capture);
        if (found != expected_.end()) {
            ++words_compared;
            uint16_t mask = found->second.second;
            bool masked_driven = (bus.enable & ~mask & 0xFFFF) != 0;
            if ((bus.enable & mask) != mask || (bus.value & mask) != (found->second.first & mask) || masked_driven) {
                if (data_errors < 5)
                    std::printf("sdram-selftest: read data at edge %llu: expected 0x%04x, got 0x%04x (enable 0x%04x)\n",
                                static_cast<unsigned long long>(cycle_), found->second.first, bus.value, bus.enable);
                ++data_errors;
            }
            expected_.erase(found);
        }
    }

    SdramModel& model_;
    uint64_t cycle_ = 0;
    unsigned write_left_ = 0;
    uint16_t next_write_ = 0;
    std::map<uint64_t, std::pair<uint16_t, uint16_t>> expected_;
};

constexpr unsigned mode_cl3_bl8 = 0x033;

void initialise(Driver& d, const SdramTiming& t) {
    d.nops(t.powerup_cycles);
    d.command(pre, 0, 0x400);
    d.nops(t.trp - 1);
    d.command(ref);
    d.nops(t.trfc - 1);
    d.command(ref);
    d.nops(t.trfc - 1);
    d.command(lmr, 0, mode_cl3_bl8);
    d.nops(t.tmrd - 1);
}

uint16_t pattern(unsigned bank, unsigned row, unsigned column, unsigned pass) {
    return static_cast<uint16_t>((bank * 0x3001u + row * 0x0107u + column * 0x1F3u + pass * 0x5A5Au) ^ (row >> 3));
}

// The legal run: initialisation, interleaved writes and reads across banks
// with the refresh kept at its interval, masked writes and reads, auto
// precharge and interrupted bursts, all read back through the pins.
bool legal_run(unsigned* words, std::string* report) {
    SdramTiming t;
    SdramModel model(t, 7);
    Driver d(model);
    initialise(d, t);
    constexpr unsigned passes = 60;
    std::map<std::tuple<unsigned, unsigned, unsigned>, uint16_t> shadow;
    uint64_t last_refresh = d.cycle();

    auto refresh_if_due = [&]() {
        if (d.cycle() - last_refresh + 40 < t.refresh_interval) return;
        d.command(ref);
        last_refresh = d.cycle();
        d.nops(t.trfc - 1);
    };

    for (unsigned pass = 0; pass < passes; ++pass) {
        unsigned bank = pass % 4;
        unsigned row = (pass * 977) % 8192;
        unsigned base = (pass * 64) % 512 & ~7u;

        // write 32 words as four bursts, the second with its high byte masked
        refresh_if_due();
        d.command(act, bank, row);
        d.nops(t.trcd - 1);
        for (unsigned burst = 0; burst < 4; ++burst) {
            d.write_data.clear();
            for (unsigned i = 0; i < 8; ++i) d.write_data.push_back(pattern(bank, row, base + 8 * burst + i, pass));
            d.write_dqm_ = burst == 1 ? 2 : 0;
            d.command(wr, bank, base + 8 * burst);
            d.nops(7);
            for (unsigned i = 0; i < 8; ++i) {
                auto key = std::make_tuple(bank, row, base + 8 * burst + i);
                uint16_t value = pattern(bank, row, base + 8 * burst + i, pass);
                if (burst == 1) {
                    uint16_t old = shadow.count(key) ? shadow[key] : model.peek(bank, row, base + 8 * burst + i);
                    value = static_cast<uint16_t>((value & 0x00FF) | (old & 0xFF00));
                }
                shadow[key] = value;
            }
        }
        d.write_dqm_ = 0;
        d.nops(t.twr - 1);
        d.command(pre, bank);
        d.nops(t.trp - 1);

        // read them back as four bursts back to back, the last one with its low byte masked
        refresh_if_due();
        d.command(act, bank, row);
        d.nops(t.trcd - 1);
        for (unsigned burst = 0; burst < 4; ++burst) {
            uint64_t first = d.cycle() + 1 + t.cas_latency;
            for (unsigned i = 0; i < 8; ++i)
                d.expect(first + i, shadow[std::make_tuple(bank, row, base + 8 * burst + i)], burst == 3 ? 0xFF00 : 0xFFFF);
            for (unsigned i = 0; i < 8; ++i) {
                // dqm two clocks ahead of the word it masks
                bool masked = burst == 3 && i >= 1;
                if (i == 0) d.command(rd, bank, base + 8 * burst, masked ? 1 : 0);
                else d.command(nop, 0, 0, masked ? 1 : 0);
            }
        }
        d.command(pre, bank, 0, 1);
        d.nops(t.cas_latency + 2);

        // the other banks: write with auto precharge, read with auto precharge, interrupted read
        unsigned other = (bank + 1) % 4;
        refresh_if_due();
        d.command(act, other, row);
        d.nops(t.trcd - 1);
        d.write_data.clear();
        for (unsigned i = 0; i < 8; ++i) d.write_data.push_back(pattern(other, row, i, pass + 100));
        d.command(wr, other, 0x400 | 0);
        d.nops(7 + t.twr + t.trp);
        for (unsigned i = 0; i < 8; ++i) shadow[std::make_tuple(other, row, i)] = pattern(other, row, i, pass + 100);
        d.command(act, other, row);
        d.nops(t.trcd - 1);
        uint64_t first = d.cycle() + 1 + t.cas_latency;
        // a read from column 3 wraps within its burst of 8
        for (unsigned i = 0; i < 4; ++i) d.expect(first + i, shadow[std::make_tuple(other, row, (3 + i) & 7)]);
        d.command(rd, other, 3);
        d.nops(3);
        // interrupted after four words by a read of column 0 with auto precharge
        first = d.cycle() + 1 + t.cas_latency;
        for (unsigned i = 0; i < 8; ++i) d.expect(first + i, shadow[std::make_tuple(other, row, i)]);
        d.command(rd, other, 0x400);
        d.nops(8 + t.trp + 2);
    }
    d.nops(20);

    // the backdoor sees the same contents with the specification's address map
    unsigned backdoor_errors = 0;
    for (const auto& [key, value] : shadow) {
        auto [bank, row, column] = key;
        uint32_t address = (row << 12) | ((column >> 5) << 8) | (bank << 6) | ((column & 31) << 1);
        uint32_t word = model.peek_word(address & ~3u);
        uint16_t half = (address & 2) ? static_cast<uint16_t>(word >> 16) : static_cast<uint16_t>(word);
        if (half != value) ++backdoor_errors;
    }

    *words = d.words_compared;
    char text[256];
    std::snprintf(text, sizeof text,
                  "%llu cycles, %llu reads, %llu writes, %llu refreshes, %u words read back, %u data errors, "
                  "%u backdoor errors, %zu model errors",
                  static_cast<unsigned long long>(d.cycle()), static_cast<unsigned long long>(model.reads()),
                  static_cast<unsigned long long>(model.writes()), static_cast<unsigned long long>(model.refreshes()),
                  d.words_compared, d.data_errors, backdoor_errors, model.errors().size());
    *report = text;
    for (const auto& error : model.errors()) std::printf("sdram-selftest: legal run: %s\n", error.c_str());
    return !model.failed() && d.data_errors == 0 && backdoor_errors == 0 && model.initialized() && d.words_compared == passes * 44;
}

struct Plant {
    const char* name;
    const char* expected;  // text the model's report must contain
    std::function<void(Driver&, const SdramTiming&)> run;
};

// A short legal stretch after initialisation, used around most plants
void open_row(Driver& d, const SdramTiming& t, unsigned bank = 0) {
    d.command(act, bank, 5);
    d.nops(t.trcd - 1);
}

std::vector<Plant> plants() {
    return {
        {"command during the power-up wait", "before the power-up wait",
         [](Driver& d, const SdramTiming& t) { d.nops(t.powerup_cycles - 100); d.command(pre, 0, 0x400); }},
        {"mode register before the refreshes", "initialisation order",
         [](Driver& d, const SdramTiming& t) {
             d.nops(t.powerup_cycles); d.command(pre, 0, 0x400); d.nops(t.trp); d.command(lmr, 0, mode_cl3_bl8); }},
        {"ACTIVE before the mode register", "initialisation order",
         [](Driver& d, const SdramTiming& t) {
             d.nops(t.powerup_cycles); d.command(pre, 0, 0x400); d.nops(t.trp); d.command(ref); d.nops(t.trfc);
             d.command(ref); d.nops(t.trfc); d.command(act, 0, 1); }},
        {"CAS latency 2", "CAS latency 2",
         [](Driver& d, const SdramTiming& t) {
             d.nops(t.powerup_cycles); d.command(pre, 0, 0x400); d.nops(t.trp); d.command(ref); d.nops(t.trfc);
             d.command(ref); d.nops(t.trfc); d.command(lmr, 0, 0x023); }},
        {"burst length 4", "burst code 2",
         [](Driver& d, const SdramTiming& t) {
             d.nops(t.powerup_cycles); d.command(pre, 0, 0x400); d.nops(t.trp); d.command(ref); d.nops(t.trfc);
             d.command(ref); d.nops(t.trfc); d.command(lmr, 0, 0x032); }},
        {"tMRD", "tMRD violated",
         [](Driver& d, const SdramTiming& t) {
             d.nops(t.powerup_cycles); d.command(pre, 0, 0x400); d.nops(t.trp); d.command(ref); d.nops(t.trfc);
             d.command(ref); d.nops(t.trfc); d.command(lmr, 0, mode_cl3_bl8); d.command(act, 0, 1); }},
        {"tRCD", "tRCD violated",
         [](Driver& d, const SdramTiming& t) { initialise(d, t); d.command(act, 1, 9); d.command(rd, 1, 0); d.nops(12); }},
        {"tRP", "tRP violated",
         [](Driver& d, const SdramTiming& t) {
             initialise(d, t); open_row(d, t); d.nops(t.tras); d.command(pre, 0); d.command(act, 0, 2); }},
        {"tRAS", "tRAS violated",
         [](Driver& d, const SdramTiming& t) { initialise(d, t); d.command(act, 0, 2); d.nops(t.tras - 2); d.command(pre, 0); }},
        {"tRC", "tRC violated",
         [](Driver& d, const SdramTiming& t) {
             initialise(d, t); d.command(act, 0, 2); d.nops(t.tras - 1); d.command(pre, 0); d.command(act, 0, 3); }},
        {"tRRD", "tRRD violated",
         [](Driver& d, const SdramTiming& t) { initialise(d, t); d.command(act, 0, 2); d.command(act, 1, 2); }},
        {"tRFC", "tRFC violated",
         [](Driver& d, const SdramTiming& t) { initialise(d, t); d.command(ref); d.nops(t.trfc - 2); d.command(act, 0, 1); }},
        {"tWR", "tWR violated",
         [](Driver& d, const SdramTiming& t) {
             initialise(d, t); open_row(d, t); d.nops(t.tras); d.command(wr, 0, 0); d.nops(7); d.command(pre, 0); }},
        {"refresh interval", "refresh interval exceeded",
         [](Driver& d, const SdramTiming& t) { initialise(d, t); d.nops(t.refresh_interval + t.refresh_late + 2); }},
        {"ACTIVE to an open bank", "already has row",
         [](Driver& d, const SdramTiming& t) { initialise(d, t); open_row(d, t); d.nops(t.trc); d.command(act, 0, 6); }},
        {"READ to an idle bank", "has no open row",
         [](Driver& d, const SdramTiming& t) { initialise(d, t); d.command(rd, 2, 0); d.nops(12); }},
        {"WRITE to an idle bank", "has no open row",
         [](Driver& d, const SdramTiming& t) { initialise(d, t); d.command(wr, 3, 0); d.nops(12); }},
        {"AUTO REFRESH with a bank open", "AUTO REFRESH at",
         [](Driver& d, const SdramTiming& t) { initialise(d, t); open_row(d, t); d.nops(t.trc); d.command(ref); }},
        {"LOAD MODE REGISTER with a bank open", "LOAD MODE REGISTER at",
         [](Driver& d, const SdramTiming& t) { initialise(d, t); open_row(d, t); d.nops(t.trc); d.command(lmr, 0, mode_cl3_bl8); }},
        {"command to a bank with auto precharge pending", "auto precharge is pending",
         [](Driver& d, const SdramTiming& t) {
             initialise(d, t); open_row(d, t); d.nops(t.tras); d.command(rd, 0, 0x400); d.nops(2); d.command(rd, 0, 8); d.nops(12); }},
        {"setup time", "tIS violated",
         [](Driver& d, const SdramTiming& t) { initialise(d, t); d.pin_shift_ps = 3000; d.command(act, 0, 1); d.nops(3); }},
        {"hold time", "tIH violated",
         [](Driver& d, const SdramTiming& t) { initialise(d, t); d.nops(3); d.pin_shift_ps = -3500; d.command(act, 0, 1); d.nops(3); }},
        {"write into read data", "bus contention",
         [](Driver& d, const SdramTiming& t) {
             initialise(d, t); open_row(d, t); d.command(rd, 0, 0); d.nops(6); d.command(wr, 0, 8); d.nops(12); }},
        {"CKE low after initialisation", "CKE low",
         [](Driver& d, const SdramTiming& t) { initialise(d, t); d.cke_ = false; d.nops(2); }},
    };
}

}  // namespace

int main() {
    int failures = 0;

    unsigned words = 0;
    std::string report;
    bool legal = legal_run(&words, &report);
    std::printf("sdram-selftest: %s legal run: %s\n", legal ? "PASS" : "FAIL", report.c_str());
    if (!legal) ++failures;

    // The run's own data comparison must see a word changed behind its back
    {
        SdramTiming t;
        SdramModel model(t, 7);
        Driver d(model);
        initialise(d, t);
        d.command(act, 2, 40);
        d.nops(t.trcd - 1);
        d.write_data = {1, 2, 3, 4, 5, 6, 7, 8};
        d.command(wr, 2, 16);
        d.nops(7 + t.twr);
        model.poke(2, 40, 19, 0xDEAD);
        uint64_t first = d.cycle() + 1 + t.cas_latency;
        for (unsigned i = 0; i < 8; ++i) d.expect(first + i, static_cast<uint16_t>(i + 1));
        d.command(rd, 2, 16);
        d.nops(12);
        bool caught = d.data_errors == 1 && !model.failed();
        std::printf("sdram-selftest: %s corrupted word: %u data error(s) found by the read-back comparison\n",
                    caught ? "PASS" : "FAIL", d.data_errors);
        if (!caught) ++failures;
    }

    unsigned caught_count = 0;
    auto all = plants();
    for (const auto& plant : all) {
        SdramTiming t;
        SdramModel model(t, 3);
        Driver d(model);
        plant.run(d, t);
        d.nops(4);
        bool caught = false;
        for (const auto& error : model.errors())
            if (error.find(plant.expected) != std::string::npos) caught = true;
        std::printf("sdram-selftest: %s planted %s: %s\n", caught ? "PASS" : "FAIL", plant.name,
                    model.failed() ? model.first_error().c_str() : "no violation reported");
        if (caught) ++caught_count;
        else ++failures;
    }
    std::printf("sdram-selftest: %u of %zu planted violations caught\n", caught_count, all.size());
    std::printf("sdram-selftest: %s\n", failures == 0 ? "PASS" : "FAIL");
    return failures == 0 ? 0 : 1;
}
