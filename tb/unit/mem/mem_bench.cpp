// Unit bench of mem_unit: SDRAM controller and arbiter against a timing-checked
// SDRAM model, host port, event log, capture drain and playback, with the mem
// clock at 125 MHz and the core clock at 90 MHz.
//
// Two SDRAM models watch the pins: the bench's own cycle model, which holds
// the data and the statistics, and the top-level testbench's model, which
// checks pin timing on a picosecond scale. The data the second one drives at
// the capture instant must equal the first one's.
//
// usage: mem_bench SCENARIO [SEED]
// MEM_BENCH_FLIP=1 flips one expected playback symbol; MEM_MODEL_TRCD=n makes
// the model demand tRCD of n cycles. Both must make the bench fail.
#include <verilated.h>

#include <algorithm>
#include <cinttypes>
#include <cstdint>
#include <cstdio>
#include <cstdlib>
#include <cstring>
#include <deque>
#include <functional>
#include <map>
#include <random>
#include <string>
#include <vector>

#include "Vmem_unit.h"
#include "sdram_model.hpp"
#include "../../models/sdram_model.hpp"

namespace {

constexpr uint64_t MEM_HALF = 4000;   // ps
constexpr uint64_t CORE_HALF = 5556;  // ps, 90 MHz within 0.01%
constexpr unsigned BLOCK_SYMBOLS = 65536;
constexpr uint32_t EVLOG_BASE = 0x100000;      // word address
constexpr uint32_t TABLE_BASE = 0x180000;      // word address
constexpr uint32_t WAVEFORM_BASE = 0x1C0000;   // word address
constexpr uint32_t HOST_AREA = 0x180400;       // word address, host scratch

struct Record {
    std::vector<uint32_t> words;
};

struct HostOp {
    bool write;
    uint32_t address;  // word address
    std::vector<uint32_t> data;
    uint64_t issued_at = 0;
    bool latency = false;
};

struct PlayBlock {
    uint32_t index;
    uint32_t length;
    bool good;
    unsigned slot;
};

class Bench {
public:
    Bench(uint64_t seed, const SdramTiming& timing) : rng_(seed), model_(timing), top_model_(tb::SdramTiming{}, seed) {
        context_.randReset(0);
        top_.clk_mem = top_.clk_core = 0;
        top_.rst_mem = 1;
        top_.rst_core = 1;
        top_.eval();
        flip_ = std::getenv("MEM_BENCH_FLIP") != nullptr;
        for (auto& w : ring_) w = 0;
    }

    // Simulation
    void run_mem_cycles(uint64_t n) {
        uint64_t target = mem_cycle_ + n;
        while (mem_cycle_ < target) step();
    }
    template <typename F> bool run_until(F done, uint64_t limit_cycles) {
        uint64_t target = mem_cycle_ + limit_cycles;
        while (mem_cycle_ < target) {
            if (done()) return true;
            step();
        }
        return done();
    }

    void fail(const std::string& what) {
        if (errors_ < 20) std::printf("  error at %.3f us (mem cycle %" PRIu64 "): %s\n", now_ / 1e6, mem_cycle_, what.c_str());
        ++errors_;
    }

    // A mem reset loses whatever the host and register drivers had in flight
    void abandon_mem_traffic() {
        host_queue_.clear();
        host_writes_left_.clear();
        host_reads_.clear();
        reg_queue_.clear();
        reg_busy_ = false;
        top_.host_cmd_valid = 0;
        top_.host_write_valid = 0;
        top_.reg_request = 0;
    }
    bool core_in_reset() const { return top_.rst_core; }
    bool mem_in_reset() const { return top_.rst_mem; }
    void release_resets() { hold_mem_ = 0; hold_core_ = 0; top_.rst_mem = 0; top_.rst_core = 0; }
    void mem_reset(unsigned cycles) {
        hold_mem_ = cycles;
        top_.rst_mem = 1;
        top_model_.controller_reset();
        top_generation_ok_ = false;
    }
    void core_reset(unsigned cycles) { hold_core_ = cycles; top_.rst_core = 1; }

    bool initialized() { return model_.ready && top_.reg_ack == 0 && init_seen_; }

    // Register port
    void reg_access(bool write, uint16_t address, uint32_t data, std::function<void(uint32_t)> done = nullptr) {
        reg_queue_.push_back({write, address, data, std::move(done)});
    }
    uint32_t reg_read_now(uint16_t address, uint64_t limit = 20000) {
        uint32_t value = 0;
        bool got = false;
        reg_access(false, address, 0, [&](uint32_t v) { value = v; got = true; });
        if (!run_until([&] { return got; }, limit)) fail("register read timed out");
        return value;
    }
    void reg_write_now(uint16_t address, uint32_t data, uint64_t limit = 20000) {
        bool got = false;
        reg_access(true, address, data, [&](uint32_t) { got = true; });
        if (!run_until([&] { return got; }, limit)) fail("register write timed out");
    }
    bool regs_idle() const { return reg_queue_.empty() && !reg_busy_; }
    void hold_host_reads(bool hold) { hold_reads_ = hold; }

    // Host port
    void host(HostOp op) { host_queue_.push_back(std::move(op)); }
    bool records_to_send_empty() const { return records_to_send_.empty() && !sending_; }
    bool host_idle() const { return host_queue_.empty() && host_reads_.empty() && host_writes_left_.empty(); }

    // Backdoor word access at a word address, with the controller's address map
    uint32_t peek(uint32_t word) {
        uint32_t byte = word << 2;
        return halfword(byte) | (static_cast<uint32_t>(halfword(byte + 2)) << 16);
    }
    void poke(uint32_t word, uint32_t value) {
        uint32_t byte = word << 2;
        set_halfword(byte, value & 0xffff);
        set_halfword(byte + 2, value >> 16);
        top_poke(byte, value & 0xffff);
        top_poke(byte + 2, value >> 16);
        shadow_[word] = value;
    }

    // Result stream
    void send_record(Record r) { records_to_send_.push_back(std::move(r)); }

    int finish(const char* scenario) {
        for (const auto& e : model_.errors) fail("model: " + e);
        for (const auto& e : top_model_.errors()) fail("top-level model: " + e);
        if (top_model_mismatches_) fail(std::to_string(top_model_mismatches_) + " read halfwords differ between the two models");
        std::printf("%s: %s, %u errors, %" PRIu64 " mem cycles, SDRAM refresh gap max %" PRIu64
                    " cycles, %" PRIu64 " read halfwords matched by the top-level model\n",
                    scenario, errors_ ? "FAIL" : "PASS", errors_, mem_cycle_, model_.max_refresh_gap, top_model_compared_);
        return errors_ ? 1 : 0;
    }

    // Public state the scenarios read
    uint64_t window_wait_max_ = 0;  // longest SDRAM_DATA answer
    std::mt19937_64 rng_;
    SdramModel model_;
    tb::SdramModel top_model_;
    uint64_t top_model_mismatches_ = 0, top_model_compared_ = 0;
    // The second model forgets its contents at a mem reset, the first does not
    bool top_generation_ok_ = true;
    uint64_t mem_cycle_ = 0, core_cycle_ = 0, now_ = 0;
    unsigned errors_ = 0;
    std::map<uint32_t, uint32_t> shadow_;
    bool flip_ = false;
    bool init_seen_ = false;

    // Host statistics
    uint64_t host_latency_max_ = 0, host_latency_count_ = 0;
    double host_latency_sum_ = 0;
    bool host_backpressure_ = true;

    // Event log
    std::vector<Record> records_sent_;
    uint64_t records_sent_blocked_ = 0;
    bool count_blocked_ = false;

    // Capture ring
    uint64_t ring_[16384];
    uint32_t descriptor_[6] = {0, 0, 0, 0, 0, 0};
    unsigned frozen_start_ = 0;
    bool frozen_ = false, freeze_request_ = false, done_seen_ = false;
    unsigned unfreeze_in_ = 0;
    uint64_t drains_done_ = 0;
    void freeze() { freeze_request_ = true; }

    // Playback monitor
    std::deque<PlayBlock> play_expected_;
    bool play_enable_ = false;
    uint64_t play_symbols_ = 0, play_first_cycle_ = 0, play_last_cycle_ = 0, play_blocks_seen_ = 0;
    uint64_t play_ce_low_ = 0;
    bool play_cut_expected_ = false;  // the block in flight may end with cause 4
    bool play_drop_until_start_ = false;
    uint64_t play_blocks_cut_by_core_ = 0;
    uint64_t start_hold_cycles_ = 0;
    bool resume_record_after_reset_ = false;

    VerilatedContext context_;
    Vmem_unit top_{&context_};

private:
    // The controller's address map: column {A[11:8], A[5:1]}, bank A[7:6], row A[24:12]
    uint16_t halfword(uint32_t byte) {
        unsigned column = (((byte >> 8) & 0xf) << 5) | ((byte >> 1) & 0x1f);
        return model_.value((byte >> 6) & 3, (byte >> 12) & 0x1fff, column);
    }
    void set_halfword(uint32_t byte, uint16_t value) {
        unsigned column = (((byte >> 8) & 0xf) << 5) | ((byte >> 1) & 0x1f);
        model_.set((byte >> 6) & 3, (byte >> 12) & 0x1fff, column, value);
    }
    void top_poke(uint32_t byte, uint16_t value) {
        unsigned column = (((byte >> 8) & 0xf) << 5) | ((byte >> 1) & 0x1f);
        top_model_.poke((byte >> 6) & 3, (byte >> 12) & 0x1fff, column, value);
    }

    void step() {
        if (next_mem_ <= next_core_) {
            now_ = next_mem_;
            next_mem_ += MEM_HALF;
            if (!top_.clk_mem) before_mem_rise();
            top_.clk_mem = !top_.clk_mem;
            top_.eval();
            if (top_.clk_mem) after_mem_rise();
        } else {
            now_ = next_core_;
            next_core_ += CORE_HALF;
            if (!top_.clk_core) before_core_rise();
            top_.clk_core = !top_.clk_core;
            top_.eval();
            if (top_.clk_core) after_core_rise();
        }
    }

    void before_mem_rise();
    void after_mem_rise();
    void before_core_rise();
    void after_core_rise();

    uint64_t next_mem_ = MEM_HALF, next_core_ = CORE_HALF + 1234;
    unsigned hold_mem_ = 0, hold_core_ = 0;

    // Register driver
    struct RegOp { bool write; uint16_t address; uint32_t data; std::function<void(uint32_t)> done; };
    std::deque<RegOp> reg_queue_;
    bool reg_busy_ = false, reg_claimed_ = false;
    uint64_t reg_issued_ = 0;

    // Host driver
    std::deque<HostOp> host_queue_;
    bool cmd_fire_ = false, write_fire_ = false, read_fire_ = false;
    uint32_t read_fire_data_ = 0;
    bool hold_reads_ = false;
    std::deque<uint32_t> host_writes_left_;
    struct PendingRead { uint32_t expected; uint64_t issued_at; bool latency; bool first; };
    std::deque<PendingRead> host_reads_;

    // Ring
    std::deque<unsigned> drain_history_;

    // Result stream
    std::deque<Record> records_to_send_;
    Record current_record_;
    size_t current_word_ = 0;
    bool sending_ = false;
    unsigned record_gap_ = 0;

    // Playback monitor state
    bool play_in_block_ = false;
    std::vector<uint32_t> play_symbols_block_;
};

void Bench::before_mem_rise() {
    cmd_fire_ = top_.host_cmd_valid && top_.host_cmd_ready;
    write_fire_ = top_.host_write_valid && top_.host_write_ready;
    read_fire_ = top_.host_read_valid && top_.host_read_ready;
    read_fire_data_ = top_.host_read_data;
}

void Bench::after_mem_rise() {
    ++mem_cycle_;

    // Resets held by count
    if (hold_mem_ && --hold_mem_ == 0) top_.rst_mem = 0;

    // SDRAM pins
    SdramModel::Pins pins{static_cast<bool>(top_.sdram_cke), static_cast<bool>(top_.sdram_cs_n),
                          static_cast<bool>(top_.sdram_ras_n), static_cast<bool>(top_.sdram_cas_n),
                          static_cast<bool>(top_.sdram_we_n), top_.sdram_ba, top_.sdram_a, top_.sdram_dqm,
                          static_cast<bool>(top_.dq_drive_pin), static_cast<uint16_t>(top_.dq_out_pin)};
    int value = model_.cycle(pins);

    // The second model: pins change 0.5 ns after the mem edge, the SDRAM
    // clock rises 4 ns after it, and the capture register samples at the next
    // mem edge through the 2.15 ns input delay
    tb::SdramPins top_pins;
    top_pins.cke = pins.cke;
    top_pins.cs_n = pins.cs_n;
    top_pins.ras_n = pins.ras_n;
    top_pins.cas_n = pins.cas_n;
    top_pins.we_n = pins.we_n;
    top_pins.ba = pins.ba;
    top_pins.address = pins.a;
    top_pins.dqm = pins.dqm;
    top_pins.dq = pins.dq_out;
    top_pins.dq_enable = pins.drive ? 0xffff : 0;
    top_model_.pins_changed(now_ + 500, top_pins);
    top_model_.clock_edge(now_ + 4000, top_pins);
    tb::SdramDrive sampled = top_model_.drive(now_ + 2 * MEM_HALF - 2150);
    if (value >= 0 && model_.last_read_written && top_model_.initialized() && top_generation_ok_) {
        ++top_model_compared_;
        if (sampled.enable != 0xffff || sampled.value != static_cast<uint16_t>(value)) {
            if (top_model_mismatches_ < 5 && std::getenv("MEM_BENCH_VERBOSE"))
                std::printf("  models differ at mem cycle %" PRIu64 ": 0x%04x (enable 0x%04x) against 0x%04x\n", mem_cycle_,
                            sampled.value, sampled.enable, value);
            ++top_model_mismatches_;
        }
    }
    top_.dq_in_pin = value >= 0 ? static_cast<uint16_t>(value) : static_cast<uint16_t>(rng_());
    if (model_.ready) init_seen_ = true;

    // Register port: one request at a time. As on the bridge, a request that
    // is neither acked nor claimed within 64 cycles is answered 0, and a
    // claimed one waits for its ack.
    if (top_.reg_claim) {
        if (!reg_busy_) fail("register claim without a request");
        else if (reg_claimed_) fail("register access claimed twice");
        else if (reg_queue_.front().address != 0x0208) fail("claim for a register that acks at once");
        else if (mem_cycle_ - reg_issued_ > 2) fail("claim " + std::to_string(mem_cycle_ - reg_issued_) + " cycles after the request");
        reg_claimed_ = true;
    }
    if (reg_busy_ && !top_.reg_ack && !reg_claimed_ && mem_cycle_ - reg_issued_ > 64) {
        auto op = std::move(reg_queue_.front());
        reg_queue_.pop_front();
        reg_busy_ = false;
        char text[96];
        std::snprintf(text, sizeof text, "register 0x%04x neither acked nor claimed in 64 cycles, answered 0", op.address);
        fail(text);
        if (op.done) op.done(0);
    } else if (reg_busy_ && top_.reg_ack) {
        reg_busy_ = false;
        uint64_t wait = mem_cycle_ - reg_issued_;
        auto op = std::move(reg_queue_.front());
        reg_queue_.pop_front();
        if (op.address != 0x0208 && wait > 3) fail("register ack after " + std::to_string(wait) + " cycles");
        if (op.address == 0x0208) window_wait_max_ = std::max(window_wait_max_, wait);
        if (op.done) op.done(top_.reg_read_data);
    } else if (!reg_busy_ && top_.reg_ack) {
        fail("register ack without a request");
    } else if (!reg_busy_ && top_.reg_read_data != 0) {
        fail("register read data without an ack");
    }
    top_.reg_request = 0;
    if (!reg_busy_ && !reg_queue_.empty() && !top_.rst_mem) {
        const auto& op = reg_queue_.front();
        top_.reg_request = 1;
        top_.reg_write = op.write;
        top_.reg_address = op.address;
        top_.reg_write_data = op.data;
        reg_busy_ = true;
        reg_claimed_ = false;
        reg_issued_ = mem_cycle_;
    }

    // Host port
    if (read_fire_) {
        if (host_reads_.empty()) {
            fail("host read data without a request");
        } else {
            auto r = host_reads_.front();
            host_reads_.pop_front();
            if (read_fire_data_ != r.expected && errors_ < 20) {
                char text[96];
                std::snprintf(text, sizeof text, "host read 0x%08x, expected 0x%08x", read_fire_data_, r.expected);
                fail(text);
            }
            if (r.latency && r.first) {
                uint64_t latency = mem_cycle_ - r.issued_at;
                host_latency_max_ = std::max(host_latency_max_, latency);
                host_latency_sum_ += latency;
                ++host_latency_count_;
            }
        }
    }
    if (write_fire_) host_writes_left_.pop_front();
    if (cmd_fire_) {
        auto& op = host_queue_.front();
        if (op.write) {
            for (size_t i = 0; i < op.data.size(); i++) {
                host_writes_left_.push_back(op.data[i]);
                shadow_[op.address + i] = op.data[i];
            }
        } else {
            for (size_t i = 0; i < op.data.size(); i++) {
                auto it = shadow_.find(op.address + i);
                uint32_t expected = it == shadow_.end() ? peek(op.address + i) : it->second;
                host_reads_.push_back({expected, mem_cycle_, op.latency, i == 0});
            }
        }
        host_queue_.pop_front();
    }
    // A new command goes out once the previous one's data has moved
    bool cmd_free = host_writes_left_.empty() && host_reads_.empty();
    top_.host_cmd_valid = !host_queue_.empty() && cmd_free;
    if (top_.host_cmd_valid) {
        const auto& op = host_queue_.front();
        top_.host_cmd_write = op.write;
        top_.host_cmd_address = op.address;
        top_.host_cmd_length = static_cast<uint32_t>(op.data.size());
    }
    top_.host_write_valid = !host_writes_left_.empty() && (!host_backpressure_ || (rng_() & 3) != 0);
    if (!host_writes_left_.empty()) top_.host_write_data = host_writes_left_.front();
    top_.host_read_ready = !hold_reads_ && (!host_backpressure_ || (rng_() & 3) != 0);

    // Capture ring: second port, data three cycles after the address. The ring
    // stays frozen until the done toggle and then unfreezes a few cycles later.
    if (!drain_history_.empty() && top_.drain_address != drain_history_.back() && !frozen_)
        fail("drain reads a ring that is not frozen");
    drain_history_.push_back(top_.drain_address);
    if (drain_history_.size() > 4) drain_history_.pop_front();
    unsigned n = drain_history_.front();
    uint64_t word = n < 16384 ? ring_[(frozen_start_ + n) & 16383] : (n - 16384 < 6 ? descriptor_[n - 16384] : 0);
    top_.drain_data = word & 0xfffffffffull;
    if (static_cast<bool>(top_.drain_done) != done_seen_) {
        done_seen_ = top_.drain_done;
        if (!frozen_) fail("done toggle while the ring is not frozen");
        unfreeze_in_ = 8;
        ++drains_done_;
    }
    if (unfreeze_in_ && --unfreeze_in_ == 0) frozen_ = false;
    if (freeze_request_ && !frozen_ && !unfreeze_in_) {
        freeze_request_ = false;
        frozen_ = true;
    }
    top_.drain_frozen = frozen_;

    top_.eval();
}

void Bench::before_core_rise() {
    // Playback stream as presented in the cycle that ends at this edge
    if (top_.rst_core) {
        if (play_in_block_) {
            play_in_block_ = false;
            if (!play_expected_.empty()) play_expected_.pop_front();
            ++play_blocks_cut_by_core_;
        }
        return;
    }
    if (!play_enable_ && !play_in_block_) return;
    bool ce = top_.play_ce;
    unsigned lanes = top_.play_lane_valid;
    if (!play_in_block_) {
        if (!ce) fail("playback holds ce low outside a block");
        if (lanes && !top_.play_block_start) fail("valid lane outside a block");
    }
    if (!ce) {
        ++play_ce_low_;
        return;
    }
    if (top_.play_block_start) {
        if (play_in_block_) fail("block start inside a block");
        if (!(lanes & 1)) fail("block start without lane 0");
        play_in_block_ = true;
        play_symbols_block_.clear();
        if (play_first_cycle_ == 0) play_first_cycle_ = core_cycle_;
    }
    if (play_in_block_) {
        uint64_t x = top_.play_x_lanes;
        uint64_t y = top_.play_y_lanes;
        for (int i = 0; i < 3; i++) {
            if (!(lanes >> i & 1)) continue;
            uint32_t symbol = static_cast<uint32_t>(((x >> (16 * i)) & 0xffff) << 16 | ((y >> (16 * i)) & 0xffff));
            play_symbols_block_.push_back(symbol);
        }
        if (lanes != 7 && !top_.play_block_end) fail("partial cycle inside a block");
    }
    if (top_.play_block_end) {
        bool is_void = top_.play_block_void;
        unsigned cause = top_.play_void_cause;
        uint32_t index = top_.play_block_index;
        play_in_block_ = false;
        play_last_cycle_ = core_cycle_;
        if (play_expected_.empty()) {
            fail("playback block nobody expected");
            return;
        }
        PlayBlock b = play_expected_.front();
        play_expected_.pop_front();
        ++play_blocks_seen_;
        bool cut = play_cut_expected_ && is_void && cause == 4;
        if (cut) {
            play_cut_expected_ = false;
            return;
        }
        unsigned expected_cause = !b.good ? 1 : b.length < BLOCK_SYMBOLS ? 4 : b.length > BLOCK_SYMBOLS ? 5 : 0;
        if (expected_cause == 0) {
            if (is_void) fail("valid block ended void, cause " + std::to_string(cause));
            if (index != b.index) fail("block index differs");
            if (play_symbols_block_.size() != BLOCK_SYMBOLS) fail("block has " + std::to_string(play_symbols_block_.size()) + " symbols");
            uint32_t base = WAVEFORM_BASE + (b.slot << 16);
            unsigned wrong = 0;
            for (size_t k = 0; k < play_symbols_block_.size(); k++) {
                uint32_t expected = peek(base + static_cast<uint32_t>(k));
                if (flip_ && k == 1000) expected ^= 1;
                if (play_symbols_block_[k] != expected) ++wrong;
            }
            if (wrong) fail("playback block with " + std::to_string(wrong) + " wrong symbols");
            play_symbols_ += play_symbols_block_.size();
        } else {
            if (!is_void || cause != expected_cause)
                fail("block should end void with cause " + std::to_string(expected_cause));
            uint32_t expected_index = (b.good && (expected_cause == 4 || expected_cause == 5)) ? b.index : 0xffffffffu;
            if (index != expected_index) fail("void block index differs");
            if (lanes) fail("void end with a valid lane");
        }
    }
}

void Bench::after_core_rise() {
    ++core_cycle_;
    if (hold_core_ && --hold_core_ == 0) top_.rst_core = 0;
    top_.play_enable = play_enable_;
    top_.play_start_hold = start_hold_cycles_ != 0;
    if (start_hold_cycles_) --start_hold_cycles_;

    // Result stream: whole records on consecutive cycles, gaps between
    top_.res_valid = 0;
    top_.res_last = 0;
    if (top_.rst_core) {
        if (!resume_record_after_reset_) sending_ = false;
    } else if (!sending_ && !records_to_send_.empty()) {
        if (record_gap_) {
            --record_gap_;
        } else {
            current_record_ = std::move(records_to_send_.front());
            records_to_send_.pop_front();
            current_word_ = 0;
            sending_ = true;
            records_sent_.push_back(current_record_);
            if (count_blocked_) ++records_sent_blocked_;
        }
    }
    if (sending_ && !top_.rst_core) {
        top_.res_valid = 1;
        top_.res_data = current_record_.words[current_word_];
        top_.res_last = current_word_ + 1 == current_record_.words.size();
        if (++current_word_ == current_record_.words.size()) {
            sending_ = false;
            record_gap_ = rng_() % 8;
        }
    }
    top_.counter_clear = 0;
    top_.eval();
}

// Records in the core's formats
Record make_record(std::mt19937_64& rng, uint32_t serial) {
    Record r;
    switch (rng() % 3) {
    case 0:
        r.words.push_back(0xB1000000u | (3u << 22) | 22);
        r.words.push_back(serial);
        for (int i = 2; i < 22; i++) r.words.push_back(static_cast<uint32_t>(rng()));
        break;
    case 1:
        r.words.push_back(0xB2000000u | static_cast<uint32_t>(rng() & 0x83ffff));
        r.words.push_back(serial);
        break;
    default:
        r.words.push_back(0xB0000000u | static_cast<uint32_t>((rng() % 15 + 1) << 20));
        r.words.push_back(serial);
    }
    return r;
}

// Records found in the SDRAM ring: whole and in order
std::vector<Record> read_ring(Bench& b, uint32_t count) {
    std::vector<Record> found;
    uint32_t n = 0;
    while (n < count) {
        uint32_t head = b.peek(EVLOG_BASE + (n % 524288));
        unsigned length = (head >> 24) == 0xB1 ? 22 : 2;
        Record r;
        for (unsigned i = 0; i < length && n < count; i++, n++) r.words.push_back(b.peek(EVLOG_BASE + (n % 524288)));
        found.push_back(r);
        if (r.words.size() != length) b.fail("event log ends inside a record");
    }
    return found;
}

void start_up(Bench& b) {
    b.run_mem_cycles(20);
    b.release_resets();
    if (!b.run_until([&] { return b.model_.ready; }, 20000)) b.fail("SDRAM never initialized");
    b.run_mem_cycles(10);
    if (b.reg_read_now(0x0200) != 1) b.fail("SDRAM_STATUS does not show initialized");
}

void random_host_ops(Bench& b, unsigned count, uint32_t base, uint32_t span) {
    for (unsigned i = 0; i < count; i++) {
        HostOp op;
        op.write = (b.rng_() & 1) || i < count / 4;
        unsigned length = (b.rng_() % 4 == 0) ? 1 + b.rng_() % 256 : 1 + b.rng_() % 40;
        op.address = base + static_cast<uint32_t>(b.rng_() % (span - 256));
        op.data.resize(length);
        for (auto& w : op.data) w = static_cast<uint32_t>(b.rng_());
        b.host(op);
    }
}

// Waveform slots and table entries written through the backdoor
void store_block(Bench& b, const PlayBlock& block) {
    b.poke(TABLE_BASE + 4 * block.slot, block.index);
    b.poke(TABLE_BASE + 4 * block.slot + 1, block.length);
    b.poke(TABLE_BASE + 4 * block.slot + 2, block.good ? 1 : 0);
    b.poke(TABLE_BASE + 4 * block.slot + 3, 0);
    uint32_t base = WAVEFORM_BASE + (block.slot << 16);
    unsigned n = std::min<uint32_t>(block.length, BLOCK_SYMBOLS);
    for (unsigned k = 0; k < n; k++) b.poke(base + k, static_cast<uint32_t>(b.rng_()));
}

void start_playback(Bench& b, unsigned first, unsigned count, bool loop) {
    b.reg_write_now(0x0304, first);
    b.reg_write_now(0x0308, count);
    b.reg_write_now(0x030C, loop);
    b.reg_write_now(0x0300, 1);
}

// Two full blocks from slots first and first + 1, looped, with 40 blocks expected
void loop_two_blocks(Bench& b, uint32_t index, unsigned first) {
    for (unsigned s = 0; s < 2; s++) store_block(b, PlayBlock{index + s, BLOCK_SYMBOLS, true, first + s});
    for (unsigned i = 0; i < 40; i++) b.play_expected_.push_back({index + (i & 1), BLOCK_SYMBOLS, true, first + (i & 1)});
    b.play_enable_ = true;
    start_playback(b, first, 2, true);
}

void fill_ring(Bench& b, unsigned start) {
    for (unsigned j = 0; j < 16384; j++)
        b.ring_[j] = (static_cast<uint64_t>(b.rng_() & 0xf) << 32) | static_cast<uint32_t>(b.rng_());
    b.frozen_start_ = start;
}

// Checks the slot against the ring as frozen
void check_capture(Bench& b, unsigned slot) {
    uint32_t base = slot << 15;
    unsigned wrong = 0, wrong_flags = 0;
    for (unsigned i = 0; i < 16384; i++) {
        uint64_t word = b.ring_[(b.frozen_start_ + i) & 16383];
        if (b.peek(base + i) != static_cast<uint32_t>(word)) ++wrong;
    }
    for (unsigned w = 0; w < 2048; w++) {
        uint32_t expected = 0;
        for (unsigned k = 0; k < 8; k++)
            expected |= static_cast<uint32_t>((b.ring_[(b.frozen_start_ + 8 * w + k) & 16383] >> 32) & 0xf) << (4 * k);
        if (b.peek(base + 0x4000 + w) != expected) ++wrong_flags;
    }
    for (unsigned d = 0; d < 16; d++) {
        uint32_t expected = d < 6 ? b.descriptor_[d] : 0;
        if (b.peek(base + 0x4800 + d) != expected) b.fail("descriptor word " + std::to_string(d) + " differs");
    }
    if (wrong) b.fail("capture slot has " + std::to_string(wrong) + " wrong symbol words");
    if (wrong_flags) b.fail("capture slot has " + std::to_string(wrong_flags) + " wrong flag words");
}

uint64_t drain_once(Bench& b, unsigned capture, unsigned start) {
    fill_ring(b, start);
    b.descriptor_[0] = 0xB3000000u | 16384;
    b.descriptor_[1] = capture;
    for (int i = 2; i < 6; i++) b.descriptor_[i] = static_cast<uint32_t>(b.rng_());
    b.run_until([&] { return !b.frozen_; }, 100);
    uint64_t before = b.drains_done_;
    b.freeze();
    uint64_t started = b.now_;
    if (!b.run_until([&] { return b.drains_done_ != before; }, 400000))
        b.fail("drain never finished");
    uint64_t took = b.now_ - started;
    check_capture(b, capture % 32);
    return took;
}

// Scenarios

int scenario_init(Bench& b) {
    start_up(b);
    if (b.model_.inits != 1) b.fail("expected one initialization");
    // Refresh with no traffic
    b.run_mem_cycles(20000);
    if (b.model_.refreshes < 20) b.fail("too few refreshes while idle");
    return b.finish("init");
}

int scenario_host(Bench& b) {
    start_up(b);
    random_host_ops(b, 300, HOST_AREA, 0x8000);
    // Single words through SDRAM_DATA among them
    b.reg_write_now(0x0204, (HOST_AREA + 0x100) << 2);
    for (int i = 0; i < 8; i++) b.reg_write_now(0x0208, 0xA5A50000u + i);
    if (!b.run_until([&] { return b.host_idle(); }, 400000)) b.fail("host operations did not finish");
    b.reg_write_now(0x0204, (HOST_AREA + 0x100) << 2);
    for (uint32_t i = 0; i < 8; i++)
        if (b.reg_read_now(0x0208) != 0xA5A50000u + i) b.fail("SDRAM_DATA read back differs");
    std::printf("host: SDRAM_DATA answered within %" PRIu64 " mem cycles\n", b.window_wait_max_);
    if (b.reg_read_now(0x0204) != ((HOST_AREA + 0x108) << 2)) b.fail("SDRAM_ADDRESS did not advance");

    // SDRAM_DATA behind a host burst whose words are not taken: claimed at
    // once, and answered only after the burst's words have left
    b.hold_host_reads(true);
    b.host(HostOp{false, HOST_AREA, std::vector<uint32_t>(256)});
    b.run_mem_cycles(200);
    bool window_done = false;
    b.reg_write_now(0x0204, (HOST_AREA + 0x200) << 2);
    b.reg_access(true, 0x0208, 0x5A5A1234u, [&](uint32_t) { window_done = true; });
    b.run_mem_cycles(300);
    if (window_done) b.fail("SDRAM_DATA write answered while the burst's words were held");
    b.hold_host_reads(false);
    if (!b.run_until([&] { return window_done; }, 20000)) b.fail("SDRAM_DATA write behind the burst never answered");
    b.run_until([&] { return b.host_idle(); }, 20000);
    if (b.window_wait_max_ < 300) b.fail("SDRAM_DATA write behind the burst answered too early");
    b.reg_write_now(0x0204, (HOST_AREA + 0x200) << 2);
    if (b.reg_read_now(0x0208) != 0x5A5A1234u) b.fail("the SDRAM_DATA write behind the burst was not done");
    b.shadow_[HOST_AREA + 0x200] = 0x5A5A1234u;
    // Everything the host wrote, read back
    for (uint32_t a = HOST_AREA; a < HOST_AREA + 0x8000; a += 256) {
        HostOp op{false, a, std::vector<uint32_t>(256)};
        b.host(op);
    }
    if (!b.run_until([&] { return b.host_idle(); }, 400000)) b.fail("host read-back did not finish");
    return b.finish("host");
}

// A few fixed transfers, aligned and not
int scenario_basic(Bench& b) {
    start_up(b);
    const uint32_t cases[][2] = {{0, 16}, {16, 4}, {37, 1}, {40, 7}, {63, 30}, {130, 256}};
    for (auto& c : cases) {
        HostOp op{true, HOST_AREA + c[0], std::vector<uint32_t>(c[1])};
        for (uint32_t i = 0; i < c[1]; i++) op.data[i] = 0x11000000u * (1 + (c[0] & 7)) + i;
        b.host(op);
        b.host(HostOp{false, HOST_AREA + c[0], std::vector<uint32_t>(c[1])});
        if (!b.run_until([&] { return b.host_idle(); }, 20000)) b.fail("transfer did not finish");
    }
    return b.finish("basic");
}

// Sequential stream: efficiency and bank interleaving
int scenario_stream(Bench& b) {
    start_up(b);
    b.host_backpressure_ = false;
    const uint32_t words = 65536;
    for (uint32_t a = 0; a < words; a += 256) {
        HostOp op{true, 0x400000 + a, std::vector<uint32_t>(256)};
        for (auto& w : op.data) w = static_cast<uint32_t>(b.rng_());
        b.host(op);
    }
    b.run_mem_cycles(600);
    uint64_t c0 = b.model_.cycles, d0 = b.model_.data_cycles, a0 = b.model_.activates, o0 = b.model_.overlapped_activates;
    if (!b.run_until([&] { return b.host_idle(); }, 1000000)) b.fail("stream did not finish");
    double write_efficiency = double(b.model_.data_cycles - d0) / double(b.model_.cycles - c0);
    double overlap = double(b.model_.overlapped_activates - o0) / double(b.model_.activates - a0);
    for (uint32_t a = 0; a < words; a += 256) b.host(HostOp{false, 0x400000 + a, std::vector<uint32_t>(256)});
    b.run_mem_cycles(600);
    c0 = b.model_.cycles; d0 = b.model_.data_cycles;
    if (!b.run_until([&] { return b.host_idle(); }, 1000000)) b.fail("read stream did not finish");
    double read_efficiency = double(b.model_.data_cycles - d0) / double(b.model_.cycles - c0);
    std::printf("stream: write efficiency %.1f%%, read efficiency %.1f%%, activates under a burst %.1f%%\n",
                100 * write_efficiency, 100 * read_efficiency, 100 * overlap);
    if (write_efficiency < 0.70 || read_efficiency < 0.70) b.fail("efficiency below 70%");
    // Without interleaving a 32-halfword transaction cannot beat 32 of 36 cycles
    if (read_efficiency < 0.89 || overlap < 0.9) b.fail("banks are not interleaved");
    return b.finish("stream");
}

// Drain of a frozen ring, alone
int scenario_drain(Bench& b) {
    start_up(b);
    uint64_t took = drain_once(b, 5, 12345);
    std::printf("drain: %.1f us\n", took / 1e6);
    if (took > 400000000ull) b.fail("drain took longer than 0.4 ms");
    took = drain_once(b, 38, 0);
    std::printf("drain: %.1f us (slot 6, capture 38)\n", took / 1e6);
    return b.finish("drain");
}

// Event log order, restart and overflow
int scenario_evlog(Bench& b) {
    start_up(b);
    for (uint32_t i = 0; i < 400; i++) b.send_record(make_record(b.rng_, i));
    b.run_until([&] { return b.records_sent_.size() == 400; }, 200000);
    b.run_mem_cycles(2000);
    uint32_t written = b.reg_read_now(0x020C);
    uint32_t expected_words = 0;
    for (auto& r : b.records_sent_) expected_words += static_cast<uint32_t>(r.words.size());
    if (written != expected_words) b.fail("EVLOG_WRITTEN " + std::to_string(written) + ", expected " + std::to_string(expected_words));
    auto found = read_ring(b, written);
    if (found.size() != b.records_sent_.size()) b.fail("ring holds a different number of records");
    for (size_t i = 0; i < std::min(found.size(), b.records_sent_.size()); i++)
        if (found[i].words != b.records_sent_[i].words) { b.fail("record " + std::to_string(i) + " differs"); break; }

    // Overflow: hold mem in reset while the core keeps writing. Every record
    // is then dropped whole and counted, and the log restarts with whole records.
    uint32_t dropped_before = b.top_.results_dropped;
    b.mem_reset(40000);
    b.run_mem_cycles(2);
    size_t sent_before = b.records_sent_.size();
    for (uint32_t i = 0; i < 300; i++) b.send_record(make_record(b.rng_, 1000 + i));
    b.run_mem_cycles(39000);
    size_t during = b.records_sent_.size() - sent_before;
    uint32_t dropped = b.top_.results_dropped - dropped_before;
    std::printf("evlog: %zu records sent while mem was in reset, %u counted as dropped\n", during, dropped);
    if (dropped != during) b.fail("records sent during the mem reset were not all counted as dropped");
    b.run_until([&] { return b.model_.ready; }, 40000);
    b.run_until([&] { return b.records_sent_.size() == sent_before + 300; }, 400000);
    b.run_mem_cycles(3000);
    uint32_t after = b.reg_read_now(0x020C);
    auto tail = read_ring(b, after);
    uint32_t dropped_total = b.top_.results_dropped - dropped_before;
    // The ring after the reset holds the newest records, in order, whole
    size_t first = b.records_sent_.size() - tail.size();
    for (size_t i = 0; i < tail.size(); i++)
        if (tail[i].words != b.records_sent_[first + i].words) { b.fail("record after the reset differs"); break; }
    if (tail.size() + dropped_total != 300) b.fail("records after the reset plus drops are not all records");

    // Restart: the count returns to zero and the next record lands at the base
    b.reg_write_now(0x0210, 1);
    b.run_mem_cycles(50);
    if (b.reg_read_now(0x020C) != 0) b.fail("restart did not clear EVLOG_WRITTEN");
    size_t before_restart = b.records_sent_.size();
    for (uint32_t i = 0; i < 20; i++) b.send_record(make_record(b.rng_, 5000 + i));
    b.run_until([&] { return b.records_sent_.size() == before_restart + 20; }, 100000);
    b.run_mem_cycles(2000);
    auto restarted = read_ring(b, b.reg_read_now(0x020C));
    if (restarted.size() != 20 || restarted[0].words != b.records_sent_[before_restart].words)
        b.fail("log after restart differs");
    return b.finish("evlog");
}

// Playback of stored blocks against the stored words
int scenario_playback(Bench& b, unsigned blocks, bool odd_blocks) {
    start_up(b);
    std::vector<PlayBlock> list;
    for (unsigned s = 0; s < blocks; s++) {
        PlayBlock block{0x1000u + s, BLOCK_SYMBOLS, true, 10 + s};
        if (odd_blocks && s == 1) block.good = false;
        if (odd_blocks && s == 2) block.length = 5000;
        if (odd_blocks && s == 3) block.length = 70000;
        store_block(b, block);
        list.push_back(block);
        b.play_expected_.push_back(block);
    }
    b.play_enable_ = true;
    // The histograms hold the first block's start for a while
    b.start_hold_cycles_ = 5000;
    start_playback(b, 10, blocks, false);
    if (!b.run_until([&] { return b.play_expected_.empty(); }, 2000000ull * blocks)) b.fail("playback did not finish");
    b.run_mem_cycles(100);
    uint32_t status = b.reg_read_now(0x0310);
    if (status & 1) b.fail("PLAY_STATUS still running");
    if (b.reg_read_now(0x0314) != blocks) b.fail("PLAY_BLOCKS differs");
    double seconds = (b.play_last_cycle_ - b.play_first_cycle_) * (2 * CORE_HALF) * 1e-12;
    std::printf("playback: %" PRIu64 " blocks, %" PRIu64 " symbols, %.2f Msymbol/s, ce low in %.1f%% of core cycles\n",
                b.play_blocks_seen_, b.play_symbols_, b.play_symbols_ / seconds / 1e6,
                100.0 * b.play_ce_low_ / double(b.play_last_cycle_ - b.play_first_cycle_ + 1));
    // A refused start
    b.reg_write_now(0x0304, 99);
    b.reg_write_now(0x0308, 2);
    b.reg_write_now(0x0300, 1);
    b.run_mem_cycles(20);
    if (!(b.reg_read_now(0x0310) & (1u << 17))) b.fail("start past slot 99 not refused");
    return b.finish(odd_blocks ? "playback_odd" : "playback");
}

// SDRAM_DATA behind playback, a drain and the event log: every access is
// answered with its word, also those that wait past the bus's 64 cycles
int scenario_window_load(Bench& b) {
    start_up(b);
    loop_two_blocks(b, 0x5000u, 50);
    b.run_mem_cycles(5000);

    fill_ring(b, 200);
    b.descriptor_[0] = 0xB3000000u | 16384;
    b.descriptor_[1] = 12;
    for (uint32_t i = 0; i < 400; i++) b.send_record(make_record(b.rng_, 11000 + i));
    uint64_t drains_before = b.drains_done_;
    b.freeze();
    b.run_mem_cycles(2000);

    const uint32_t base = HOST_AREA + 0x1000;
    unsigned waited_long = 0, accesses = 0;
    for (unsigned round = 0; round < 4; round++) {
        std::vector<uint32_t> words(16);
        for (auto& w : words) w = static_cast<uint32_t>(b.rng_());
        b.reg_write_now(0x0204, (base + 16 * round) << 2);
        for (auto w : words) {
            b.window_wait_max_ = 0;
            b.reg_write_now(0x0208, w);
            waited_long += b.window_wait_max_ > 64;
            ++accesses;
        }
        b.reg_write_now(0x0204, (base + 16 * round) << 2);
        for (unsigned i = 0; i < 16; i++) {
            b.window_wait_max_ = 0;
            uint32_t value = b.reg_read_now(0x0208);
            waited_long += b.window_wait_max_ > 64;
            ++accesses;
            if (value != words[i]) {
                char text[96];
                std::snprintf(text, sizeof text, "SDRAM_DATA read 0x%08x, expected 0x%08x", value, words[i]);
                b.fail(text);
            }
            b.shadow_[base + 16 * round + i] = words[i];
        }
        if (b.reg_read_now(0x0204) != ((base + 16 * round + 16) << 2)) b.fail("SDRAM_ADDRESS did not advance by 16 words");
        b.run_mem_cycles(b.rng_() % 500);
    }
    std::printf("window_load: %u of %u SDRAM_DATA accesses waited more than 64 mem cycles\n", waited_long, accesses);
    if (waited_long == 0) b.fail("no SDRAM_DATA access waited past the bus's 64 cycles, so the case shows nothing");

    if (!b.run_until([&] { return b.drains_done_ != drains_before; }, 400000)) b.fail("drain never finished");
    check_capture(b, 12);
    b.reg_write_now(0x0300, 2);
    b.play_cut_expected_ = true;
    b.run_mem_cycles(20000);
    b.play_enable_ = false;
    b.play_expected_.clear();
    b.run_until([&] { return b.records_to_send_empty(); }, 100000);
    return b.finish("window_load");
}

// Stops at random points of short looped blocks, many of them while the
// reader closes a block: each block that reached the chain is either counted
// in PLAY_BLOCKS or is the one that the stop cut. The blocks have a bad
// header, so their own void mark (cause 1) differs from the stop's (cause 4).
int scenario_stop_close(Bench& b) {
    start_up(b);
    const unsigned length = 100;
    store_block(b, PlayBlock{0x6000u, length, false, 60});
    b.play_enable_ = true;
    unsigned cut_seen = 0, wrong = 0;
    for (unsigned trial = 0; trial < 48; trial++) {
        for (unsigned i = 0; i < 400; i++) b.play_expected_.push_back({0x6000u, length, false, 60});
        uint64_t seen_before = b.play_blocks_seen_;
        start_playback(b, 60, 1, true);
        b.run_mem_cycles(300 + b.rng_() % 1500);
        b.play_cut_expected_ = true;
        b.reg_write_now(0x0300, 2);
        b.run_mem_cycles(3000);
        uint32_t status = b.reg_read_now(0x0310);
        uint32_t blocks = b.reg_read_now(0x0314);
        uint64_t seen = b.play_blocks_seen_ - seen_before;
        bool cut = status >> 16 & 1;
        cut_seen += cut;
        if (status & 1) b.fail("playback still running after the stop");
        if (((status >> 8) & 0x7f) != 60) b.fail("PLAY_STATUS slot is not 60 after the stop");
        if (blocks + (cut ? 1 : 0) != seen && wrong++ < 5) {
            char text[128];
            std::snprintf(text, sizeof text, "trial %u: %" PRIu64 " blocks reached the chain, PLAY_BLOCKS %u, cut bit %u",
                          trial, seen, blocks, cut ? 1u : 0u);
            b.fail(text);
        }
        b.play_expected_.clear();
        b.play_cut_expected_ = false;
    }
    std::printf("stop_close: 48 stops, %u cut a block, %u with PLAY_BLOCKS wrong\n", cut_seen, wrong);
    if (cut_seen < 12) b.fail("too few stops cut a block for the case to show anything");
    b.play_enable_ = false;
    return b.finish("stop_close");
}

// Each domain reset alone in mid-traffic, and an access in the first cycle after it
int scenario_resets(Bench& b) {
    start_up(b);
    loop_two_blocks(b, 0x3000u, 30);

    // Core reset in the middle of a block, with a record cut in two
    b.run_until([&] { return b.play_symbols_ > 0 && b.play_expected_.size() == 39; }, 400000);
    b.run_mem_cycles(30000);
    b.resume_record_after_reset_ = true;
    for (uint32_t i = 0; i < 50; i++) b.send_record(make_record(b.rng_, 7000 + i));
    b.run_until([&] { return b.records_sent_.size() >= 20; }, 100000);
    uint32_t dropped_before = b.top_.results_dropped;
    uint64_t blocks_before = b.play_blocks_seen_;
    b.core_reset(16);
    b.run_until([&] { return !b.core_in_reset(); }, 1000);
    // A record in the first core cycle after the reset is taken or counted, never half written
    b.run_until([&] { return b.records_to_send_empty(); }, 200000);
    b.resume_record_after_reset_ = false;
    if (!b.run_until([&] { return b.play_blocks_seen_ >= blocks_before + 2; }, 800000))
        b.fail("playback did not resume after the core reset");
    if (b.play_blocks_cut_by_core_ != 1) b.fail("expected one block cut by the core reset");
    b.run_mem_cycles(3000);
    uint32_t words = b.reg_read_now(0x020C);
    if (std::getenv("DBG")) {
        for (uint32_t n = 0; n < words && n < 200; n++) std::printf("ring %u: %08x\n", n, b.peek(EVLOG_BASE + n));
        for (auto& r : b.records_sent_) std::printf("sent %08x %08x (%zu)\n", r.words[0], r.words[1], r.words.size());
    }
    auto found = read_ring(b, words);
    uint32_t dropped = b.top_.results_dropped - dropped_before;
    size_t matched = 0, s = 0;
    for (auto& r : found) {
        while (s < b.records_sent_.size() && b.records_sent_[s].words != r.words) ++s;
        if (s == b.records_sent_.size()) { b.fail("a logged record was never sent whole"); break; }
        ++matched;
        ++s;
    }
    std::printf("resets: core reset: %zu of %zu records logged, %u dropped\n", matched, b.records_sent_.size(), dropped);
    if (matched + dropped != b.records_sent_.size()) b.fail("records neither logged nor counted");

    // Mem reset during playback, a drain and host traffic
    fill_ring(b, 777);
    b.descriptor_[0] = 0xB3000000u | 16384;
    b.descriptor_[1] = 3;
    b.freeze();
    random_host_ops(b, 20, HOST_AREA, 0x4000);
    b.run_mem_cycles(8000);
    b.play_cut_expected_ = true;
    b.abandon_mem_traffic();
    b.mem_reset(16);
    // The host and a register access wait in the first cycle after the reset
    HostOp write{true, HOST_AREA + 0x6000, std::vector<uint32_t>(40)};
    for (auto& w : write.data) w = static_cast<uint32_t>(b.rng_());
    b.run_until([&] { return !b.mem_in_reset(); }, 100);
    b.host(write);
    b.host(HostOp{false, HOST_AREA + 0x6000, std::vector<uint32_t>(40)});
    uint32_t status = 0xffffffff;
    b.reg_access(false, 0x0200, 0, [&](uint32_t v) { status = v; });
    b.run_mem_cycles(4);
    if (status != 0) b.fail("SDRAM_STATUS right after the mem reset is not 0");
    if (!b.run_until([&] { return b.host_idle(); }, 40000)) b.fail("host access after the mem reset never finished");
    if (b.model_.inits != 2) b.fail("the mem reset did not reinitialize the SDRAM");
    if (b.reg_read_now(0x0310) & 1) b.fail("playback still running after the mem reset");
    if (b.play_cut_expected_) b.fail("the playback block in flight was not voided with cause 4");
    uint64_t drains_before = b.drains_done_;
    if (!b.run_until([&] { return b.drains_done_ != drains_before; }, 400000))
        b.fail("drain did not restart after the mem reset");
    check_capture(b, 3);
    b.play_enable_ = false;
    b.play_expected_.clear();
    return b.finish("resets");
}

// Port of a transaction, from the row of its activate
unsigned port_of(const SdramModel::Activate& act) {
    uint32_t byte_high = act.row << 12;
    if (byte_high < 0x400000) return 1;
    if (byte_high < 0x600000) return 0;
    if (byte_high < 0x601000) return 3;
    if (byte_high < 0x700000) return 2;
    return byte_high >= 0x1000000 ? 2 : 3;
}

// Priorities and the host's reserved share: a drain and a host write stream
// saturate the SDRAM while playback waits and the event log trickles in
int scenario_arbiter(Bench& b) {
    start_up(b);
    b.host_backpressure_ = false;
    loop_two_blocks(b, 0x4000u, 40);
    b.run_mem_cycles(3000);

    fill_ring(b, 100);
    b.descriptor_[0] = 0xB3000000u | 16384;
    b.descriptor_[1] = 9;
    for (uint32_t a = 0; a < 0x8000; a += 256) {
        HostOp op{true, 0x400000 / 4 * 4 + 0x3f0000 + a, std::vector<uint32_t>(256)};
        for (auto& w : op.data) w = static_cast<uint32_t>(b.rng_());
        b.host(op);
    }
    for (uint32_t i = 0; i < 100; i++) b.send_record(make_record(b.rng_, 9000 + i));
    b.run_mem_cycles(200);
    b.model_.log_activates = true;
    b.model_.activate_log.clear();
    uint64_t drains_before = b.drains_done_;
    b.freeze();
    b.run_until([&] { return b.drains_done_ != drains_before; }, 400000);
    b.model_.log_activates = false;
    uint64_t counts[4] = {0, 0, 0, 0};
    unsigned run = 0, longest_run = 0;
    for (auto& act : b.model_.activate_log) {
        unsigned port = port_of(act);
        counts[port]++;
        run = (port == 0 || port == 1) ? run + 1 : 0;
        longest_run = std::max(longest_run, run);
    }
    double host_share = double(counts[2]) / double(counts[1] + counts[2]);
    std::printf("arbiter: during the drain: event log %" PRIu64 ", drain %" PRIu64 ", host %" PRIu64 ", playback %" PRIu64
                " transactions, host share %.1f%%, longest run of drain and event log %u\n",
                counts[0], counts[1], counts[2], counts[3], 100 * host_share, longest_run);
    if (host_share < 0.30 || host_share > 0.36) b.fail("host share of a saturated SDRAM is not a third");
    if (counts[3] > counts[1] / 50) b.fail("playback took transactions from the drain and the host");
    if (counts[0] == 0) b.fail("the event log got no transaction");
    check_capture(b, 9);
    if (!b.run_until([&] { return b.host_idle(); }, 400000)) b.fail("host stream did not finish");
    b.play_enable_ = false;
    b.play_expected_.clear();
    return b.finish("arbiter");
}

// Everything at once: playback in a loop, drains, the event log and host traffic
int scenario_load(Bench& b, unsigned rounds) {
    start_up(b);
    for (unsigned s = 0; s < 2; s++) {
        PlayBlock block{0x2000u + s, BLOCK_SYMBOLS, true, 20 + s};
        store_block(b, block);
    }
    for (unsigned i = 0; i < 4 * rounds + 8; i++) b.play_expected_.push_back({0x2000u + (i & 1), BLOCK_SYMBOLS, true, 20 + (i & 1)});
    b.play_enable_ = true;
    start_playback(b, 20, 2, true);
    b.run_mem_cycles(5000);

    // Host latency during playback alone
    for (unsigned i = 0; i < 40; i++) {
        HostOp op{false, HOST_AREA + static_cast<uint32_t>(b.rng_() % 0x4000), std::vector<uint32_t>(1 + b.rng_() % 16)};
        op.latency = true;
        b.host(op);
        b.run_until([&] { return b.host_idle(); }, 20000);
        b.run_mem_cycles(b.rng_() % 300);
    }
    std::printf("load: host read latency during playback, mean %.0f, max %" PRIu64 " mem cycles\n",
                b.host_latency_sum_ / b.host_latency_count_, b.host_latency_max_);
    if (b.host_latency_max_ > 160) b.fail("host read latency during playback above 160 cycles");

    // All ports at once
    uint64_t a0 = b.model_.activates;
    uint64_t c0 = b.model_.cycles, d0 = b.model_.data_cycles;
    b.model_.log_activates = true;
    for (unsigned r = 0; r < rounds; r++) {
        random_host_ops(b, 60, HOST_AREA, 0x8000);
        for (uint32_t i = 0; i < 100; i++) b.send_record(make_record(b.rng_, r * 100 + i));
        uint64_t took = drain_once(b, r, static_cast<unsigned>(b.rng_() % 16384));
        std::printf("load: drain %u with host, event log and playback: %.1f us\n", r, took / 1e6);
        if (took > 650000000ull) b.fail("drain under load took longer than 0.65 ms");
    }
    if (!b.run_until([&] { return b.host_idle(); }, 400000)) b.fail("host traffic did not finish");
    double busy = double(b.model_.data_cycles - d0) / double(b.model_.cycles - c0);
    std::printf("load: data bus busy in %.1f%% of the cycles with every port working\n", 100 * busy);
    if (busy < 0.70) b.fail("SDRAM efficiency under load below 70%");

    // Port shares from the activates: drain slots, event log, host, playback
    uint64_t counts[4] = {0, 0, 0, 0};
    for (auto& act : b.model_.activate_log) {
        uint32_t byte_high = act.row << 12;
        unsigned port = byte_high < 0x400000 ? 1 : byte_high < 0x600000 ? 0 : byte_high < 0x700000 ? 2 : 3;
        if (byte_high >= 0x600000 && byte_high < 0x601000) port = 3;  // waveform table
        counts[port]++;
    }
    std::printf("load: %" PRIu64 " transactions: event log %" PRIu64 ", drain %" PRIu64 ", host %" PRIu64 ", playback %" PRIu64 "\n",
                b.model_.activates - a0, counts[0], counts[1], counts[2], counts[3]);

    b.reg_write_now(0x0300, 2);
    b.play_cut_expected_ = true;
    b.run_mem_cycles(20000);
    b.play_enable_ = false;
    b.play_expected_.clear();
    b.run_mem_cycles(2000);
    b.run_until([&] { return b.records_to_send_empty(); }, 100000);
    return b.finish("load");
}

}  // namespace

int main(int argc, char** argv) {
    Verilated::commandArgs(argc, argv);
    if (argc < 2) {
        std::fprintf(stderr, "usage: mem_bench SCENARIO [SEED]\n");
        return 2;
    }
    std::string scenario = argv[1];
    uint64_t seed = argc > 2 ? std::strtoull(argv[2], nullptr, 0) : 1;
    SdramTiming timing;
    if (const char* trcd = std::getenv("MEM_MODEL_TRCD")) timing.t_rcd = std::atoi(trcd);
    Bench bench(seed, timing);
    if (scenario == "init") return scenario_init(bench);
    if (scenario == "host") return scenario_host(bench);
    if (scenario == "basic") return scenario_basic(bench);
    if (scenario == "stream") return scenario_stream(bench);
    if (scenario == "drain") return scenario_drain(bench);
    if (scenario == "evlog") return scenario_evlog(bench);
    if (scenario == "playback") return scenario_playback(bench, 3, false);
    if (scenario == "playback_odd") return scenario_playback(bench, 5, true);
    if (scenario == "playback_long") return scenario_playback(bench, 20, false);
    if (scenario == "load") return scenario_load(bench, 2);
    if (scenario == "resets") return scenario_resets(bench);
    if (scenario == "window_load") return scenario_window_load(bench);
    if (scenario == "stop_close") return scenario_stop_close(bench);
    if (scenario == "arbiter") return scenario_arbiter(bench);
    if (scenario == "load_long") return scenario_load(bench, 8);
    std::fprintf(stderr, "unknown scenario %s\n", scenario.c_str());
    return 2;
}
