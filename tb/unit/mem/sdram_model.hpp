// Cycle model of a 256-Mbit x16 SDR SDRAM at the pins, with timing checks
//
// The model is called once per mem clock cycle with the pins as they stand in
// that cycle. A command in cycle p is taken as the SDRAM samples it; read data
// for it is on the bus in cycles p + CL to p + CL + 7. Every rule that the
// controller relies on is checked and a break is reported as an error.
#pragma once

#include <cstdint>
#include <cstdio>
#include <deque>
#include <string>
#include <tuple>
#include <vector>

struct SdramTiming {
    int power_up = 12500;
    int t_rcd = 2, t_rp = 2, t_ras = 6, t_rc = 8, t_rfc = 9, t_wr = 2, t_rrd = 2, t_mrd = 2;
    int refresh_max = 976;
};

class SdramModel {
public:
    struct Pins {
        bool cke, cs_n, ras_n, cas_n, we_n;
        unsigned ba, a, dqm;
        bool drive;
        uint16_t dq_out;
    };

    explicit SdramModel(const SdramTiming& timing) : t_(timing), memory_(1u << 24, 0), written_(1u << 24, false) {}

    // Halfword store, addressed by bank, row and column
    static uint32_t cell(unsigned bank, unsigned row, unsigned column) {
        return (bank << 22) | (row << 9) | column;
    }
    uint16_t value(unsigned bank, unsigned row, unsigned column) const { return memory_[cell(bank, row, column)]; }
    void set(unsigned bank, unsigned row, unsigned column, uint16_t data) {
        memory_[cell(bank, row, column)] = data;
        written_[cell(bank, row, column)] = true;
    }
    // Whether a halfword was ever written, by a burst or the backdoor
    bool written(unsigned bank, unsigned row, unsigned column) const { return written_[cell(bank, row, column)]; }
    bool last_read_written = false;

    // One cycle: returns the value the SDRAM drives on the bus this cycle, or -1
    int cycle(const Pins& pins);

    // Statistics
    uint64_t cycles = 0, data_cycles = 0, refreshes = 0, activates = 0, overlapped_activates = 0;
    uint64_t max_refresh_gap = 0, inits = 0;
    bool ready = false;
    std::vector<std::string> errors;

    // Transactions as activates in order: bank, row and the first column seen
    struct Activate { uint64_t cycle; unsigned bank, row; };
    std::deque<Activate> activate_log;
    bool log_activates = false;

private:
    void error(const std::string& text) {
        if (errors.size() < 20) errors.push_back("cycle " + std::to_string(cycles) + ": " + text);
        else if (errors.size() == 20) errors.push_back("more errors follow");
    }

    struct Bank {
        bool open = false;
        unsigned row = 0;
        int64_t activated = -1000, ready_at = 0;
        int64_t auto_precharge_at = -1;  // cycle the auto precharge starts
    };

    // One beat of a write burst; fully masked halfwords stay unwritten
    void write_beat(unsigned bank, unsigned row, unsigned column, const Pins& p) {
        uint16_t& word = memory_[cell(bank, row, column)];
        if (!(p.dqm & 1)) word = (word & 0xff00) | (p.dq_out & 0x00ff);
        if (!(p.dqm & 2)) word = (word & 0x00ff) | (p.dq_out & 0xff00);
        if ((p.dqm & 3) != 3) written_[cell(bank, row, column)] = true;
    }

    SdramTiming t_;
    std::vector<uint16_t> memory_;
    std::vector<bool> written_;
    Bank banks_[4];
    int64_t last_activate_ = -1000, last_refresh_ = -1, last_burst_ = -1000, busy_until_ = 0;
    int64_t cke_rose_ = -1, init_done_at_ = -1;
    int cas_latency_ = 0;
    bool precharged_all_ = false;
    int init_refreshes_ = 0;
    bool mode_set_ = false;

    // Burst in progress
    struct Burst {
        bool active = false, write = false;
        unsigned bank = 0, row = 0, column = 0;
        int64_t start = 0;
    } burst_;
    std::deque<std::tuple<int64_t, int, bool>> read_out_;  // cycle, value, ever written
    std::deque<unsigned> dqm_history_;
};

inline int SdramModel::cycle(const Pins& p) {
    const int64_t now = static_cast<int64_t>(cycles);
    dqm_history_.push_back(p.dqm);
    if (dqm_history_.size() > 3) dqm_history_.pop_front();

    // Auto precharges that start this cycle
    for (auto& b : banks_) {
        if (b.auto_precharge_at >= 0 && now >= b.auto_precharge_at) {
            b.open = false;
            b.ready_at = now + t_.t_rp;
            b.auto_precharge_at = -1;
        }
    }

    if (!p.cke) {
        cke_rose_ = -1;
        ready = false;
        mode_set_ = false;
        precharged_all_ = false;
        init_refreshes_ = 0;
        burst_.active = false;
        read_out_.clear();
        ++cycles;
        return -1;
    }
    if (cke_rose_ < 0) cke_rose_ = now;

    // Data phase of the burst in progress
    if (burst_.active) {
        int64_t beat = now - burst_.start;
        if (beat >= 0 && beat < 8) {
            unsigned column = (burst_.column & ~7u) | ((burst_.column + beat) & 7u);
            if (burst_.write) {
                if (!p.drive) error("write data not driven");
                write_beat(burst_.bank, burst_.row, column, p);
                ++data_cycles;
            }
        }
        if (beat >= 7) burst_.active = false;
    }

    // Command
    bool selected = !p.cs_n;
    unsigned command = selected ? ((p.ras_n << 2) | (p.cas_n << 1) | p.we_n) : 7;
    bool before_power_up = now - cke_rose_ < t_.power_up;
    if (command != 7 && before_power_up) error("command during the power-up wait");

    switch (command) {
    case 7:  // NOP or deselect
        break;
    case 2: {  // PRECHARGE
        bool all = p.a & 0x400;
        for (unsigned b = 0; b < 4; b++) {
            if (!all && b != p.ba) continue;
            if (banks_[b].open && now - banks_[b].activated < t_.t_ras) error("tRAS before precharge");
            banks_[b].open = false;
            banks_[b].ready_at = now + t_.t_rp;
        }
        if (all && !mode_set_) precharged_all_ = true;
        break;
    }
    case 1: {  // REFRESH
        for (unsigned b = 0; b < 4; b++) {
            if (banks_[b].open || banks_[b].auto_precharge_at >= 0) error("refresh with a bank open");
            if (now < banks_[b].ready_at) error("refresh before tRP");
        }
        if (now < busy_until_) error("refresh before tRFC of the last refresh");
        if (!mode_set_) {
            if (!precharged_all_) error("refresh before the first precharge all");
            ++init_refreshes_;
        }
        if (ready) {
            uint64_t gap = static_cast<uint64_t>(now - last_refresh_);
            if (gap > max_refresh_gap) max_refresh_gap = gap;
            if (gap > static_cast<uint64_t>(t_.refresh_max)) error("refresh interval " + std::to_string(gap));
        }
        last_refresh_ = now;
        busy_until_ = now + t_.t_rfc;
        for (auto& b : banks_) b.ready_at = std::max<int64_t>(b.ready_at, now + t_.t_rfc);
        ++refreshes;
        break;
    }
    case 0: {  // LOAD MODE REGISTER
        if (init_refreshes_ < 2) error("mode register before two refreshes");
        if (now < busy_until_) error("mode register before tRFC");
        for (auto& b : banks_) if (b.open) error("mode register with a bank open");
        if ((p.a & 0x7) != 3) error("burst length is not 8");
        if (p.a & 0x8) error("burst type is not sequential");
        if (p.a & 0x200) error("single-location writes");
        cas_latency_ = (p.a >> 4) & 7;
        if (cas_latency_ != 3) error("CAS latency is not 3");
        mode_set_ = true;
        ready = true;
        ++inits;
        init_done_at_ = now;
        last_refresh_ = now;
        busy_until_ = now + t_.t_mrd;
        break;
    }
    case 3: {  // ACTIVATE
        Bank& b = banks_[p.ba];
        if (!ready) error("activate before initialization");
        if (now < busy_until_) error("activate inside tRFC or tMRD");
        if (b.open || b.auto_precharge_at >= 0) error("activate of an open bank");
        if (now < b.ready_at) error("activate before tRP");
        if (now - b.activated < t_.t_rc) error("tRC");
        if (now - last_activate_ < t_.t_rrd) error("tRRD");
        if (burst_.active || now - last_burst_ < 8) ++overlapped_activates;
        b.open = true;
        b.row = p.a & 0x1fff;
        b.activated = now;
        last_activate_ = now;
        ++activates;
        if (log_activates) activate_log.push_back({cycles, p.ba, b.row});
        break;
    }
    case 5:    // READ
    case 4: {  // WRITE
        Bank& b = banks_[p.ba];
        bool write = command == 4;
        if (!ready) error("read or write before initialization");
        if (!b.open || b.auto_precharge_at >= 0) error("read or write of a closed bank");
        if (now - b.activated < t_.t_rcd) error("tRCD");
        if (now - last_burst_ < 8) error("burst interrupted");
        if ((p.a & 7) != 0) error("burst start not aligned to 8");
        last_burst_ = now;
        burst_ = {true, write, static_cast<unsigned>(p.ba), b.row, p.a & 0x1ff, now};
        if (write) {
            // The first beat is taken with the command
            if (!p.drive) error("write data not driven");
            write_beat(burst_.bank, burst_.row, burst_.column, p);
            ++data_cycles;
        } else {
            for (int i = 0; i < 8; i++) {
                unsigned column = (burst_.column & ~7u) | ((burst_.column + i) & 7u);
                uint32_t index = cell(burst_.bank, burst_.row, column);
                read_out_.push_back({now + cas_latency_ + i, memory_[index], written_[index]});
            }
        }
        if (p.a & 0x400) {
            int64_t start = write ? now + 7 + t_.t_wr : now + 8;
            b.auto_precharge_at = std::max<int64_t>(start, b.activated + t_.t_ras);
        }
        break;
    }
    default:
        error("unsupported command " + std::to_string(command));
    }

    // Read data on the bus this cycle
    int out = -1;
    while (!read_out_.empty() && std::get<0>(read_out_.front()) < now) read_out_.pop_front();
    last_read_written = false;
    if (!read_out_.empty() && std::get<0>(read_out_.front()) == now) {
        // DQM masks read data two cycles later
        if (dqm_history_.size() == 3 && dqm_history_.front() != 0) error("read data masked by DQM");
        out = std::get<1>(read_out_.front());
        last_read_written = std::get<2>(read_out_.front());
        read_out_.pop_front();
        ++data_cycles;
        if (p.drive) error("bus contention: controller drives during read data");
    }
    ++cycles;
    return out;
}
