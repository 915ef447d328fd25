// Top-level testbench: analyzer_top driven at its pins against the bit-exact model
//
// The harness steps time in picoseconds. Verilator runs with --timing, so the
// clock models in tb/ecp5 (PLLs, edge clock gates and dividers) make their own
// edges, and the harness drives only what comes from outside the device: the
// 17 data and frame pairs and the forwarded clock from the model's link
// stream, with pair skew, edge jitter and the link's ppm error, the 25 MHz
// oscillator with its own ppm error, and the reset pin. Between two design
// events the loop advances to the next pin edge, so a pin change costs one
// evaluation. The DELAYF and IDDRX2F models see these edges directly, and a
// data edge inside the IDDRX2F sampling window gives a random bit, so training
// has to find a real eye.
//
// Register writes and the counter and event-log reads go through the RGMII
// PHY model and the register bridge. The harness still reaches inside the top
// through Verilator public signals for what the bridge cannot time to the
// cycle: it reads the result stream (res_valid, res_data, res_last) at core
// clock edges, writes PHASE_CTRL through the core register port (regs_write)
// on every cycle of a core reset and in the first cycle after it and reads
// counter 0 (counter_data) in that cycle, holds the chain input back with
// test_stall for the case's stall setting, and requests single-domain resets
// through test_reset_request.
//
// Every record the design writes is compared word for word with the model's
// expected stream as it arrives. The run fails on the first differing, extra or
// badly framed record, on records still missing at the end, on cumulative
// counters that differ from the sum of the expected block records, on a run
// that compared no record, and on any exception or simulator stop.
#include <algorithm>
#include <cinttypes>
#include <cstdio>
#include <cstdlib>
#include <cstring>
#include <exception>
#include <fstream>
#include <memory>
#include <sstream>
#include <string>
#include <vector>

#include "Vanalyzer_top.h"
#include "Vanalyzer_top___024root.h"
#include "verilated.h"
#include "verilated_syms.h"
#if VM_TRACE
#include "verilated_fst_c.h"
#endif
#if VM_COVERAGE
#include "verilated_cov.h"
#endif

#include "board.hpp"
#include "bridge_cases.hpp"
#include "checker.hpp"
#include "front_end.hpp"
#include "scenarios.hpp"
#include "statistics_probe.hpp"
#include "samodel/samodel.hpp"

// Design signals. The synthesized netlist keeps the result stream, the clocks
// and the resets by name, but the testbench flops (register port, stall)
// become constants there, so a netlist run can only compare
// records of a case in the reset mode without stalls or resets.
#define TB_SIGNAL(name) (top_->rootp->analyzer_top__DOT__##name)
#ifdef TB_NETLIST
constexpr bool testbench_port = false;
#define TB_WRITE(name, value) ((void)0)
#else
constexpr bool testbench_port = true;
#define TB_WRITE(name, value) (TB_SIGNAL(name) = (value))
#endif

namespace {

// Reset pin low for the first microsecond
constexpr uint64_t reset_pin_release_ps = 1000000;

// The wrong mode goes in this long before a core reset request
constexpr uint64_t wrong_mode_lead_ps = 300000;

// The run ends this many link cycles after the model's last cycle, which
// covers the commit latency of the last block with room for extra records
constexpr uint64_t drain_cycles = 4000;
constexpr uint64_t statistics_wait_ps = 400000000;
// A host scenario may run this long past the end of the link stream
constexpr uint64_t host_wait_ps = 30000000000ull;

// Core register addresses
constexpr uint32_t register_phase_ctrl = 0x1000;

// Cumulative counters 0 to 19 of the core's read port: bits and errors of
// t0..t3 (8 p + 2 t + e), then valid blocks, void records and the slips of X and Y
constexpr unsigned counter_count = 20;

const char* const domain_names[4] = {"link_l", "link_r", "core", "mem"};

std::string microseconds(uint64_t time_ps) {
    char text[32];
    std::snprintf(text, sizeof text, "%.3f us", static_cast<double>(time_ps) * 1e-6);
    return text;
}

struct Options {
    std::string case_path;
    std::string trace_path;
    long flip_word = -1;  // debug: flip bit 0 of this expected word
    std::string flip_statistics;  // self-test: one expected histogram bin or sum word off by one
    std::string plant_host;       // self-test: a fault planted in the host scenario
    bool verbose = false;
    bool keep_going = false;  // debug: run to the end after a failure, printing every design record
};

// Settings of the harness itself, which the model does not read. Their
// lines are taken out of the case file before the model parses it.
struct HarnessSettings {
    bool statistics = false;   // compare histograms and error-vector sums after every merge and commit
    std::string known_issue;   // a listed miss: the case is expected to fail for this reason
    std::string known_failure; // and with this text in its verdict (checked by the runner)
    std::vector<std::string> host;  // host scenario through the register bridge
    bool link_off = false;     // no front end on the link pins, no result stream expected
};

bool harness_key(const std::string& key) {
    return key == "statistics" || key == "known_issue" || key == "known_failure" || key == "host" || key == "link";
}

samodel::Case load_case_and_harness(const std::string& path, HarnessSettings* harness) {
    std::ifstream in(path);
    if (!in) throw std::runtime_error(path + ": cannot open");
    std::ostringstream model_text;
    std::string line;
    unsigned number = 0;
    while (std::getline(in, line)) {
        ++number;
        std::istringstream words(line.substr(0, line.find('#')));
        std::string key;
        words >> key;
        if (!harness_key(key)) {
            model_text << line << "\n";
            continue;
        }
        model_text << "\n";  // keeps the model's line numbers
        std::string rest;
        std::getline(words, rest);
        rest.erase(0, rest.find_first_not_of(" \t"));
        if (key == "statistics") {
            if (rest != "compare") throw std::runtime_error(path + ":" + std::to_string(number) + ": statistics takes 'compare'");
            harness->statistics = true;
        } else if (key == "host") {
            std::istringstream scenario(rest);
            std::string word;
            while (scenario >> word) harness->host.push_back(word);
        } else if (key == "link") {
            if (rest != "off") throw std::runtime_error(path + ":" + std::to_string(number) + ": link takes 'off'");
            harness->link_off = true;
        } else if (key == "known_issue") {
            if (rest.empty()) throw std::runtime_error(path + ":" + std::to_string(number) + ": known_issue needs its reason");
            harness->known_issue = rest;
        } else if (key == "known_failure") {
            if (rest.empty()) throw std::runtime_error(path + ":" + std::to_string(number) + ": known_failure needs its text");
            harness->known_failure = rest;
        }
    }
    std::istringstream model_in(model_text.str());
    return samodel::parse_case(model_in, path);
}

struct RegisterWrite {
    uint32_t address;
    uint32_t data;
};

class Harness {
public:
    Harness(const Options& options, VerilatedContext* context);
    int run();

    bool right_clock_lost(int id) const;
    int register_clock(const std::string& path);

private:
    void on_core_rise();
    void board_inputs(uint64_t now);
    void start_host();
    void read_through_bridge();
    void reset_domain(unsigned domain, uint64_t duration_ps);
    bool domain_in_reset(unsigned domain) const;
    void step_host(uint64_t now);
    void skip_phy_reset_wait();
    void board_outputs(uint64_t now);
    void on_core_fall();
    void schedule_controls();
    uint64_t next_control_time() const;
    void apply_controls(uint64_t now);
    uint32_t wrong_mode() const { return settings_.mode.control() ^ 1u; }
    std::string compare_counters(const std::vector<uint64_t>& values, size_t records_matched) const;

    Options options_;
    VerilatedContext* context_;
    samodel::Case settings_;
    HarnessSettings harness_settings_;
    std::unique_ptr<Vanalyzer_top> top_;
    std::unique_ptr<tb::FrontEnd> front_end_;
    std::unique_ptr<tb::StreamChecker> checker_;
    std::unique_ptr<tb::Board> board_;
    std::unique_ptr<tb::StatisticsProbe> statistics_;
    std::unique_ptr<tb::HostClient> host_;
    std::unique_ptr<tb::CaseAccess> access_;  // register writes and reads through the bridge
    size_t snapshot_records_ = 0;
    tb::ScenarioContext scenario_;
    samodel::ExpectedStream expected_;
    std::vector<samodel::BlockStimulus> stimuli_;
    bool power_cut_armed_ = false;
    size_t power_cut_operations_ = 0;
    uint64_t power_cut_time_ = UINT64_MAX;
    uint64_t reset_pin_low_from_ = 0, reset_pin_low_until_ = 0;
    uint8_t last_rst_mem_ = 1;
    std::vector<std::pair<uint64_t, uint64_t>> mem_resets_{{0, UINT64_MAX}};  // rst_mem high, from and until
    std::vector<uint64_t> record_times_;  // when each matched record's last word left the design
    samodel::Random stall_random_{0};
    tb::PinLevels pins_{};
    std::vector<std::string> clock_paths_;

    // sampled after every evaluation, so a clock edge sees the values before it
    uint8_t last_clk_core_ = 0;
    uint8_t last_res_valid_ = 0;
    uint32_t last_res_data_ = 0;
    uint8_t last_res_last_ = 0;
    bool result_record_open_ = false;
    uint8_t last_rst_core_ = 1;
    uint64_t last_counter_data_ = 0;
    uint8_t last_ce_ = 0, last_block_start_ = 0, last_block_end_ = 0, last_block_void_ = 0, last_void_cause_ = 0;
    uint32_t last_block_index_ = 0;
    uint32_t last_status_ = 0xFFFFFFFF;  // link lock, trained and link resets, for +verbose

    // core register agent, driven on falling edges of the core clock
    struct TimedWrite {
        uint64_t time;
        RegisterWrite write;
    };
    std::vector<TimedWrite> timed_writes_;
    size_t timed_next_ = 0;
    bool core_reset_requested_ = false;
    std::vector<RegisterWrite> writes_;
    size_t write_next_ = 0;
    bool write_active_ = false;
    unsigned core_resets_seen_ = 0;
    bool first_cycle_after_reset_ = false;
    bool check_first_cycle_counter_ = false;

    std::vector<std::string> counter_failures_;
    unsigned counter_reads_done_ = 0;

    struct Control {
        uint64_t time;
        unsigned bit;
        bool set;
    };
    std::vector<Control> controls_;
    uint8_t reset_request_ = 0;
    std::vector<uint32_t> trace_words_;
    size_t control_next_ = 0;
    std::string failure_;
};

Harness* harness_instance = nullptr;

// Flash busy times shortened a thousandfold (0.7 us a page, 150 us a block),
// so a case can erase and program within its run
tb::SpiFlashConfig board_flash_config() {
    tb::SpiFlashConfig config;
    config.program_ps /= 1000;
    config.block_erase_ps /= 1000;
    config.subsector_erase_ps /= 1000;
    return config;
}

Harness::Harness(const Options& options, VerilatedContext* context) : options_(options), context_(context) {
    settings_ = load_case_and_harness(options.case_path, &harness_settings_);
#ifdef TB_BLOCK_SYMBOLS
    if (settings_.block_symbols != TB_BLOCK_SYMBOLS)
        throw std::runtime_error("case has block_symbols " + std::to_string(settings_.block_symbols) +
                                 ", the design was built with BLOCK_SYMBOLS " + std::to_string(TB_BLOCK_SYMBOLS));
#endif
    stall_random_ = samodel::Random(settings_.seed ^ 0xbb67ae8584caa73bull);
    front_end_ = std::make_unique<tb::FrontEnd>(settings_);

    expected_ = samodel::expected_stream(settings_, [this](const samodel::BlockStimulus& block) { stimuli_.push_back(block); });
    const samodel::ExpectedStream& expected = expected_;
    std::vector<uint32_t> words = expected.words;
    if (options.flip_word >= 0) {
        if (static_cast<size_t>(options.flip_word) >= words.size())
            throw std::runtime_error("+flip_expected_word beyond the expected stream");
        words[static_cast<size_t>(options.flip_word)] ^= 1u;
        std::printf("tb: debug: expected word %ld flipped to 0x%08x\n", options.flip_word,
                    words[static_cast<size_t>(options.flip_word)]);
    }
    std::string error;
    if (harness_settings_.link_off) words.clear();
    checker_ = std::make_unique<tb::StreamChecker>(words, &error);
    if (!error.empty()) throw std::runtime_error(error);

    if (!testbench_port && (settings_.stall > 0.0 || !settings_.resets.empty() ||
                            settings_.mode.control() != samodel::Mode{}.control()))
        throw std::runtime_error("the netlist has no testbench port, so it runs only cases in the reset mode "
                                 "without stalls or resets");

    top_ = std::make_unique<Vanalyzer_top>(context_, "analyzer_top");
    board_ = std::make_unique<tb::Board>(tb::SdramTiming{}, tb::RgmiiPhy::Config{}, board_flash_config(),
                                         settings_.seed);
    statistics_ = std::make_unique<tb::StatisticsProbe>(context_, settings_, harness_settings_.statistics);
    if (harness_settings_.statistics && !statistics_->present())
        throw std::runtime_error("the statistics RAMs and their merge and commit flags were not found in the scope table");
    if (!options.flip_statistics.empty()) statistics_->plant_expectation_error(options.flip_statistics);

    // The PHY's receive clock runs only while the harness talks to the bridge,
    // as from a PHY without a link otherwise, which saves simulation time
    board_->phy.stop_rx_clock();
    if (!harness_settings_.host.empty() || (testbench_port && !harness_settings_.link_off)) start_host();
    if (harness_settings_.link_off) front_end_->silence_link();
    schedule_controls();
}

int Harness::register_clock(const std::string& path) {
    clock_paths_.push_back(path);
    return static_cast<int>(clock_paths_.size() - 1);
}

bool Harness::right_clock_lost(int id) const {
    const std::string& path = clock_paths_.at(static_cast<size_t>(id));
    bool right = path.size() >= 11 && path.compare(path.size() - 11, 11, "eclk_sync_r") == 0;
    return right && front_end_->right_clock_lost(context_->time());
}

void Harness::schedule_controls() {
    for (const auto& reset : settings_.resets) {
        int64_t first = static_cast<int64_t>(front_end_->timing()[reset.block].first_cycle + reset.cycle);
        uint64_t at = front_end_->cycle_time(first);
        uint64_t until = front_end_->cycle_time(first + reset.cycles);
        unsigned bit = static_cast<unsigned>(reset.domain);  // link_l, link_r, core, mem
        controls_.push_back({at, bit, true});
        controls_.push_back({until, bit, false});

        // A wrong mode written just before a core reset, and again on every
        // cycle of the reset, must be overwritten by the write in the first
        // cycle after it. Only blocks the reset drops are in flight then, so
        // any later block in the wrong mode shows a lost or refused write.
        if (reset.domain == samodel::Domain::core)
            timed_writes_.push_back({at - wrong_mode_lead_ps, {register_phase_ctrl, wrong_mode()}});
    }
    std::sort(controls_.begin(), controls_.end(), [](const Control& a, const Control& b) { return a.time < b.time; });
    std::sort(timed_writes_.begin(), timed_writes_.end(),
              [](const TimedWrite& a, const TimedWrite& b) { return a.time < b.time; });
}

uint64_t Harness::next_control_time() const {
    uint64_t next = UINT64_MAX;
    if (context_->time() < reset_pin_release_ps) next = reset_pin_release_ps;
    if (context_->time() < reset_pin_low_from_) next = std::min(next, reset_pin_low_from_);
    if (context_->time() < reset_pin_low_until_) next = std::min(next, reset_pin_low_until_);
    if (context_->time() < power_cut_time_) next = std::min(next, power_cut_time_);
    if (host_) next = std::min(next, host_->next_time(context_->time()));
    if (control_next_ < controls_.size()) next = std::min(next, controls_[control_next_].time);
    return next;
}

void Harness::apply_controls(uint64_t now) {
    top_->reset_n = now >= reset_pin_release_ps && !(now >= reset_pin_low_from_ && now < reset_pin_low_until_);
    while (control_next_ < controls_.size() && controls_[control_next_].time <= now) {
        const Control& c = controls_[control_next_++];
        reset_request_ = c.set ? static_cast<uint8_t>(reset_request_ | (1u << c.bit))
                               : static_cast<uint8_t>(reset_request_ & ~(1u << c.bit));
        TB_WRITE(test_reset_request, reset_request_);
        if (options_.verbose)
            std::printf("tb: %s reset request %s at %s\n", c.set ? "set" : "clear", domain_names[c.bit],
                        microseconds(now).c_str());
    }
}

std::string Harness::compare_counters(const std::vector<uint64_t>& values, size_t records_matched) const {
    // sum of the committed block records among the records matched so far
    std::vector<uint64_t> expected(counter_count, 0);
    const auto& records = checker_->expected();
    for (size_t i = 0; i < records_matched && i < records.size(); ++i) {
        if (records[i].tag() == tb::tag_void) ++expected[17];
        if (records[i].tag() != tb::tag_block) continue;
        ++expected[16];
        for (unsigned polarization = 0; polarization < 2; ++polarization) {
            for (unsigned n = 0; n < 8; ++n) expected[8 * polarization + n] += records[i].words[4 + 10 * polarization + n];
            expected[18 + polarization] += records[i].words[2 + 10 * polarization] & 0xFFFF;
        }
    }
    std::ostringstream text;
    static const char* names[counter_count] = {
        "x.t0.bits", "x.t0.errors", "x.t1.bits", "x.t1.errors", "x.t2.bits", "x.t2.errors", "x.t3.bits", "x.t3.errors",
        "y.t0.bits", "y.t0.errors", "y.t1.bits", "y.t1.errors", "y.t2.bits", "y.t2.errors", "y.t3.bits", "y.t3.errors",
        "valid blocks", "void records", "x.slips", "y.slips"};
    for (unsigned n = 0; n < counter_count && n < values.size(); ++n)
        if (values[n] != expected[n])
            text << "  counter " << n << " (" << names[n] << "): expected " << expected[n] << ", got " << values[n] << "\n";
    return text.str();
}

// Host scenario: the PHY's receive clock runs from the start, and the
// scenario's operations go through the register bridge
void Harness::start_host() {
    board_->phy.start_rx_clock(0);
    host_ = std::make_unique<tb::HostClient>(board_->phy);
    host_->verbose = options_.verbose;
    scenario_.host = host_.get();
    scenario_.board = board_.get();
    scenario_.statistics = statistics_.get();
    scenario_.now = [this]() { return context_->time(); };
    scenario_.fail = [this](const std::string& text) { host_->fail(text); };
    scenario_.reset_pin = [this](uint64_t duration) {
        reset_pin_low_from_ = context_->time() + 1;
        reset_pin_low_until_ = context_->time() + duration;
    };
    scenario_.cut_power_in_next_flash_operation = [this]() {
        power_cut_armed_ = true;
        power_cut_operations_ = board_->flash.operations().size();
    };
    scenario_.power_cut = [this]() { return !board_->flash.powered(); };
    scenario_.results_done = [this]() { return checker_->complete(); };
    scenario_.records_matched = [this]() { return checker_->matched(); };
    scenario_.record_times = [this]() { return record_times_; };
    scenario_.mem_resets = [this]() { return mem_resets_; };
    scenario_.expect_records = [this](const std::vector<uint32_t>& words) {
        std::string error;
        checker_->append(words, &error);
        if (!error.empty()) host_->fail(error);
    };
    scenario_.trigger_pin = [this](bool level) { top_->trigger_in = level; };
    scenario_.stimuli = &stimuli_;
    scenario_.plant = options_.plant_host;
    scenario_.expected = &expected_;

    // The mode for every block goes through the bridge before the first block,
    // ahead of the case's own scenario (not in a case without the link, whose
    // scenario sets the registers itself)
    if (testbench_port && !harness_settings_.link_off) {
        access_ = std::make_unique<tb::CaseAccess>(*host_);
        uint64_t first_block = front_end_->cycle_time(static_cast<int64_t>(front_end_->timing().at(0).first_cycle));
        bool reset_mode = settings_.mode.control() == samodel::Mode{}.control();
        access_->write_mode(
            [this]() {
                // self-test: the write held back until block 0 has begun
                if (options_.plant_host == "mode_late" && context_->time() < 60000000) return false;
                return !domain_in_reset(3) && !domain_in_reset(2) && core_resets_seen_ > 0;
            },
            settings_.mode.control(), [this, first_block, reset_mode](uint64_t answered) {
                if (!reset_mode && answered >= first_block)
                    host_->fail("PHASE_CTRL written at " + microseconds(answered) + ", after block 0 began at " +
                                microseconds(first_block));
                // Without a scenario the PHY's receive clock stops until the
                // counter read, as with the cable pulled, to save simulation time
                if (harness_settings_.host.empty()) board_->phy.stop_rx_clock();
            });
    }
    if (harness_settings_.host.empty()) return;
    tb::BridgeCaseHooks hooks;
    hooks.reset_domain = [this](unsigned domain, uint64_t duration_ps) { reset_domain(domain, duration_ps); };
    hooks.in_reset = [this](unsigned domain) { return domain_in_reset(domain); };
    std::string error;
    if (!tb::build_bridge_case(harness_settings_.host, scenario_, hooks, &error) &&
        (!error.empty() || !tb::build_scenario(harness_settings_.host, scenario_, &error)))
        throw std::runtime_error(error);
}

// A reset of one domain (link_l, link_r, core, mem) from now, for a host scenario
void Harness::reset_domain(unsigned domain, uint64_t duration_ps) {
    uint64_t now = context_->time();
    controls_.push_back({now + 1, domain, true});
    controls_.push_back({now + duration_ps, domain, false});
    std::sort(controls_.begin() + static_cast<long>(control_next_), controls_.end(),
              [](const Control& a, const Control& b) { return a.time < b.time; });
}

bool Harness::domain_in_reset(unsigned domain) const {
#ifdef TB_NETLIST
    (void)domain;
    return false;
#else
    return domain == 2 ? TB_SIGNAL(rst_core) != 0 : domain == 3 ? TB_SIGNAL(rst_mem) != 0 : false;
#endif
}

// Counter snapshot and event log through the bridge at the end of the run,
// once every expected record has arrived or the run's time is up. Both are
// compared with the records matched when the snapshot was taken. After a mem
// reset, from the case or its scenario, records may be dropped and the log
// holds only the records since.
void Harness::read_through_bridge() {
    uint64_t give_up = front_end_->cycle_time(static_cast<int64_t>(front_end_->end_cycle() + drain_cycles));
    host_->wait_until([this, give_up]() { return checker_->complete() || context_->time() >= give_up; }, "the last record");
    if (harness_settings_.host.empty()) {
        host_->act([this]() { board_->phy.start_rx_clock(context_->time()); }, "PHY receive clock");
        host_->pause(1000000);
    }
    access_->read_counters([this]() { snapshot_records_ = checker_->matched(); },
                           [this](std::vector<uint32_t> words) {
                               ++counter_reads_done_;
                               if (options_.plant_host == "snapshot" && words.size() == 64)
                                   for (unsigned word : {4, 7, 16, 49}) words[word] ^= 1;
                               std::string diff = compare_counters(tb::snapshot_counters(words), snapshot_records_) +
                                                  tb::compare_snapshot_rest(words, checker_->expected(), snapshot_records_,
                                                                            mem_resets_.size() > 1);
                               if (!diff.empty()) counter_failures_.push_back("counter snapshot through the bridge:\n" + diff);
                           });
    // A scenario may restart the event log or read it with checks of its own
    if (!harness_settings_.host.empty()) return;
    access_->read_event_log([this](std::vector<uint32_t> log) {
        if (options_.plant_host == "event_log" && !log.empty()) log.back() ^= 1;
        std::string diff = tb::compare_event_log(log, checker_->expected(), snapshot_records_, mem_resets_.size() == 1);
        if (!diff.empty()) counter_failures_.push_back("event log through the bridge: " + diff);
    });
}

// The top holds the PHY in reset for 10 ms after configuration (77 ticks of
// 131 us) and receives nothing meanwhile. Ten simulated milliseconds would
// take minutes, so a host case starts that timer at its end value. The
// timer's own count is not checked here.
void Harness::skip_phy_reset_wait() {
    constexpr uint8_t phy_reset_ticks = 77;
    uint8_t* count = nullptr;
    uint8_t* done = nullptr;
    for (const auto& [name, scope] : *context_->scopeNameMap()) {
        const VerilatedVar* var = scope->varFind("phy_reset_count");
        if (var) count = static_cast<uint8_t*>(var->datap());
        const VerilatedVar* flag = scope->varFind("phy_reset_done");
        if (flag) done = static_cast<uint8_t*>(flag->datap());
    }
    if (!count || !done)
        throw std::runtime_error("the PHY reset timer (phy_reset_count, phy_reset_done) was not found in the scope table");
    *count = phy_reset_ticks;
    *done = 1;
    top_->eval();
    if (!top_->phy_reset_n) throw std::runtime_error("phy_reset_n stays low with its timer at 77 ticks");
}

void Harness::step_host(uint64_t now) {
    if (!host_) return;
    // A power cut halfway through the flash operation that starts after it was armed
    if (power_cut_armed_ && board_->flash.operations().size() > power_cut_operations_) {
        const tb::FlashOperation& operation = board_->flash.operations().back();
        power_cut_time_ = operation.start_ps + (operation.end_ps - operation.start_ps) / 2;
        power_cut_armed_ = false;
    }
    if (now >= power_cut_time_) {
        board_->flash.power_loss(power_cut_time_);
        power_cut_time_ = UINT64_MAX;
        if (options_.verbose) std::printf("tb: %s flash power cut\n", microseconds(now).c_str());
    }
    host_->step(now);
    if (failure_.empty() && !host_->failure().empty()) failure_ = host_->failure();
}

// Board models at the pins. The SDRAM data bus and MDIO are resolved here:
// Verilator splits each inout into the value we drive in and the design's
// own output and enable (--pins-inout-enables).
void Harness::board_inputs(uint64_t now) {
#ifdef TB_NETLIST
    (void)now;
#else
    tb::BoardInputs in = board_->inputs(now, top_->sdram_dq__out, top_->sdram_dq__en);
    top_->sdram_dq = in.sdram_dq;
    top_->rgmii_rxc = in.rgmii.rxc;
    top_->rgmii_rx_ctl = in.rgmii.rx_ctl;
    top_->rgmii_rxd = in.rgmii.rxd;
    top_->flash_miso = in.flash_miso;
    // MDIO has the board's pull-up and no PHY answer
    top_->mdio = top_->mdio__en ? top_->mdio__out : 1;
#endif
}

void Harness::board_outputs(uint64_t now) {
#ifdef TB_NETLIST
    (void)now;
#else
    tb::BoardOutputs out;
    out.sdram_clk = top_->sdram_clk;
    out.sdram.cke = top_->sdram_cke;
    out.sdram.cs_n = top_->sdram_cs_n;
    out.sdram.ras_n = top_->sdram_ras_n;
    out.sdram.cas_n = top_->sdram_cas_n;
    out.sdram.we_n = top_->sdram_we_n;
    out.sdram.ba = top_->sdram_ba;
    out.sdram.address = top_->sdram_a;
    out.sdram.dqm = top_->sdram_dqm;
    out.sdram.dq = top_->sdram_dq__out;
    out.sdram.dq_enable = top_->sdram_dq__en;
    out.rgmii_txc = top_->rgmii_txc;
    out.rgmii_tx_ctl = top_->rgmii_tx_ctl;
    out.rgmii_txd = top_->rgmii_txd;
    out.flash_clock = TB_SIGNAL(flash_clock__DOT__USRMCLKI);
    out.flash_cs_n = top_->flash_cs_n;
    out.flash_mosi = top_->flash_mosi;
    out.reboot_pull = !TB_SIGNAL(reboot_buffer__DOT__T);
    out.trigger_out = top_->trigger_out;
    board_->outputs(now, out);

    // A mem reset restarts the SDRAM controller, whose refreshes stop meanwhile
    uint8_t rst_mem = TB_SIGNAL(rst_mem);
    if (rst_mem && !last_rst_mem_) board_->mem_reset(now);
    if (rst_mem && !last_rst_mem_) mem_resets_.push_back({now, UINT64_MAX});
    if (!rst_mem && last_rst_mem_) mem_resets_.back().second = now;
    last_rst_mem_ = rst_mem;
#endif
}

void Harness::on_core_rise() {
    uint64_t now = context_->time();

    statistics_->core_cycle(now);
    if (failure_.empty() && !statistics_->failure().empty()) failure_ = statistics_->failure();

    if (last_res_valid_ && last_rst_core_ && failure_.empty()) {
        char text[160];
        std::snprintf(text, sizeof text, "res_valid with word 0x%08x at %s while the core is in reset", last_res_data_,
                      microseconds(now).c_str());
        failure_ = text;
    }
    if (last_res_valid_ && options_.keep_going) {
        trace_words_.push_back(last_res_data_);
        if (last_res_last_) {
            tb::Record record;
            record.words = trace_words_;
            std::printf("tb: %s design record: %s\n", microseconds(now).c_str(), record.summary().c_str());
            trace_words_.clear();
        }
    }
    if (last_res_valid_) {
        if (!result_record_open_ && scenario_.record_begins) scenario_.record_begins(last_res_data_);
        result_record_open_ = !last_res_last_;
        size_t before = checker_->matched();
        if (!checker_->word(last_res_data_, last_res_last_ != 0, now) && failure_.empty()) failure_ = checker_->failure();
        if (checker_->matched() > before) record_times_.push_back(now);
        if (options_.verbose && checker_->matched() > before)
            std::printf("tb: %s record %zu matched: %s\n", microseconds(now).c_str(), before,
                        checker_->expected()[before].summary().c_str());
    }

    // The first cycle after a core reset ends here: the write issued in it must
    // have been taken, and counter_data read in it holds counter 0.
    if (first_cycle_after_reset_ && check_first_cycle_counter_) {
        std::vector<uint64_t> values(1, last_counter_data_ & 0xFFFFFFFFFFFFull);
        std::string diff = compare_counters(values, checker_->matched());
        if (!diff.empty()) counter_failures_.push_back("counter read in the first cycle after core reset:\n" + diff);
        check_first_cycle_counter_ = false;
    }
    first_cycle_after_reset_ = false;

    // core stream events before this edge, for +verbose
    if (options_.verbose && last_ce_ && (last_block_start_ || last_block_end_))
        std::printf("tb: %s core stream:%s%s%s cause %u index 0x%08x\n", microseconds(now).c_str(),
                    last_block_start_ ? " block_start" : "", last_block_end_ ? " block_end" : "",
                    last_block_void_ ? " void" : "", last_void_cause_, last_block_index_);

    uint8_t rst_core = TB_SIGNAL(rst_core);
    if (last_rst_core_ && !rst_core) {
        first_cycle_after_reset_ = true;
        check_first_cycle_counter_ = core_resets_seen_ > 0;
        ++core_resets_seen_;
        if (core_resets_seen_ > 1) {
            if (!harness_settings_.link_off) writes_.push_back({register_phase_ctrl, settings_.mode.control()});
            core_reset_requested_ = false;
        }
        if (options_.verbose) std::printf("tb: core reset released at %s\n", microseconds(now).c_str());
    }
    last_rst_core_ = rst_core;
}

void Harness::on_core_fall() {

    // register port: one write per cycle, held for exactly one rising edge
    if (write_active_) {
        TB_WRITE(regs_write, 0);
        write_active_ = false;
    }
    uint64_t now = context_->time();
    while (timed_next_ < timed_writes_.size() && timed_writes_[timed_next_].time <= now) {
        writes_.push_back(timed_writes_[timed_next_++].write);
        core_reset_requested_ = true;
    }
    if (last_rst_core_ && core_reset_requested_ && core_resets_seen_ > 0) {
        // no port may take a transfer while the core is in reset
        TB_WRITE(regs_write, 1);
        TB_WRITE(regs_address, static_cast<uint16_t>(register_phase_ctrl));
        TB_WRITE(regs_write_data, wrong_mode());
        write_active_ = true;
    } else if (!last_rst_core_ && write_next_ < writes_.size()) {
        const RegisterWrite& w = writes_[write_next_++];
        TB_WRITE(regs_write, 1);
        TB_WRITE(regs_address, static_cast<uint16_t>(w.address));
        TB_WRITE(regs_write_data, w.data);
        write_active_ = true;
    }
    if (settings_.stall > 0.0) TB_WRITE(test_stall, stall_random_.uniform() < settings_.stall);
}

int Harness::run() {
#if VM_TRACE
    std::unique_ptr<VerilatedFstC> trace;
    if (!options_.trace_path.empty()) {
        context_->traceEverOn(true);
        trace = std::make_unique<VerilatedFstC>();
        top_->trace(trace.get(), 99);
        trace->open(options_.trace_path.c_str());
    }
#endif

    const uint64_t end_time = front_end_->cycle_time(static_cast<int64_t>(front_end_->end_cycle() + drain_cycles));
    // The counter and event-log reads are queued at the end of the link
    // stream and start once the last record has arrived
    const uint64_t counter_time = front_end_->cycle_time(static_cast<int64_t>(front_end_->end_cycle()));
    bool counters_requested = false;

    context_->time(0);
    top_->reset_n = 0;
    top_->eval();
    if (host_) skip_phy_reset_wait();

    while (!context_->gotFinish()) {
        uint64_t next = std::min(front_end_->next_time(), next_control_time());
        next = std::min(next, board_->next_time(context_->time()));
        if (top_->eventsPending()) next = std::min(next, top_->nextTimeSlot());
        // Merges take 4,096 core cycles each, so a case that compares the
        // statistics runs on until the last one is in, for at most 400 us
        if (next >= end_time && (!statistics_->pending() || next >= end_time + statistics_wait_ps) &&
            (!host_ || host_->finished() || next >= end_time + host_wait_ps))
            break;
        context_->time(next);

        bool changed = front_end_->advance(next, pins_);
        if (changed) {
            top_->lvds_x = 0;
            top_->lvds_y = 0;
            for (unsigned p = 0; p < 8; ++p) {
                top_->lvds_x |= static_cast<uint8_t>(pins_.pair[p] << p);
                top_->lvds_y |= static_cast<uint8_t>(pins_.pair[8 + p] << p);
            }
            top_->lvds_frame = pins_.pair[samodel::frame_pair];
            top_->lvds_clock = pins_.forwarded_clock;
            top_->osc_clk = pins_.oscillator;
        }
        apply_controls(next);
        board_inputs(next);
        top_->eval();
        board_outputs(next);
        step_host(next);
#if VM_TRACE
        if (trace) trace->dump(next);
#endif

        uint8_t clk_core = TB_SIGNAL(clk_core);
        if (clk_core && !last_clk_core_) on_core_rise();
        if (!clk_core && last_clk_core_) on_core_fall();
        last_clk_core_ = clk_core;
        last_res_valid_ = TB_SIGNAL(res_valid);
        last_res_data_ = TB_SIGNAL(res_data);
        last_res_last_ = TB_SIGNAL(res_last);
        last_counter_data_ = TB_SIGNAL(counter_data);
        if (options_.verbose) {
            last_ce_ = TB_SIGNAL(ce);
            last_block_start_ = TB_SIGNAL(block_start);
            last_block_end_ = TB_SIGNAL(block_end);
            last_block_void_ = TB_SIGNAL(block_void);
            last_void_cause_ = TB_SIGNAL(void_cause);
            last_block_index_ = TB_SIGNAL(block_index);
        }

        if (options_.verbose) {
            uint32_t status = TB_SIGNAL(link_pll_lock) | (TB_SIGNAL(trained) << 1) | (TB_SIGNAL(rst_link_l) << 3) |
                              (TB_SIGNAL(rst_link_r) << 4) | (TB_SIGNAL(rst_core) << 5);
            if (status != last_status_)
                std::printf("tb: %s link_pll_lock %u trained %u%u resets link_l %u link_r %u core %u (cycle %ld)\n",
                            microseconds(next).c_str(), status & 1, (status >> 2) & 1, (status >> 1) & 1, (status >> 3) & 1,
                            (status >> 4) & 1, (status >> 5) & 1, static_cast<long>(front_end_->cycle_at(next)));
            last_status_ = status;
        }

        // A case with the link off runs no block, so it reads no counters
        if (access_ && !counters_requested && next >= counter_time) {
            counters_requested = true;
            read_through_bridge();
        }
        if (failure_.empty()) failure_ = board_->failure();
        if (!failure_.empty() && !options_.keep_going) break;
    }
    top_->final();
#if VM_TRACE
    if (trace) trace->close();
#endif
#if VM_COVERAGE
    context_->coveragep()->write();
#endif

    uint64_t now = context_->time();
    std::string name = settings_.name;
    size_t compared = checker_->matched();
    if (failure_.empty() && context_->gotFinish()) failure_ = "simulation stopped by $finish or $fatal at " + microseconds(now);
    if (failure_.empty() && host_ && !host_->finished()) failure_ = "host scenario did not finish: " + host_->stuck_at();
    if (failure_.empty() && !checker_->complete()) failure_ = checker_->missing_report();
    if (failure_.empty() && testbench_port && counter_reads_done_ == 0 && !harness_settings_.link_off)
        failure_ = "cumulative counters were never read";
    if (failure_.empty() && !counter_failures_.empty()) failure_ = counter_failures_.front();
    if (failure_.empty() && compared == 0 && !harness_settings_.link_off) failure_ = "no record was compared";
    if (failure_.empty() && harness_settings_.link_off && (!host_ || host_->requests_sent() == 0))
        failure_ = "a case with the link off sent no host request";
    statistics_->finish();
    if (failure_.empty() && !statistics_->failure().empty()) failure_ = statistics_->failure();

    if (!failure_.empty()) {
        std::printf("tb: FAIL %s at %s after %zu matching records\n%s", name.c_str(), microseconds(now).c_str(), compared,
                    failure_.c_str());
        if (failure_.back() != '\n') std::printf("\n");
        return 1;
    }
    std::printf("tb: PASS %s: %zu records compared, counters read %u times, %s simulated\n", name.c_str(), compared,
                counter_reads_done_, microseconds(now).c_str());
    std::printf("tb: statistics: %u merges (%u bins) and %u commits (%u words) compared with the model\n",
                statistics_->merges(), statistics_->bins_compared(), statistics_->commits(), statistics_->words_compared());
    std::printf("tb: board: SDRAM %s, %llu refreshes, %llu reads, %llu writes; flash %llu commands; PHY %llu frames in, "
                "%llu out; %zu reboots\n",
                board_->sdram.initialized() ? "initialized" : "not initialized",
                static_cast<unsigned long long>(board_->sdram.refreshes()), static_cast<unsigned long long>(board_->sdram.reads()),
                static_cast<unsigned long long>(board_->sdram.writes()), static_cast<unsigned long long>(board_->flash.commands()),
                static_cast<unsigned long long>(board_->phy.frames_sent()),
                static_cast<unsigned long long>(board_->phy.frames_received()), board_->reboots.size());
    return 0;
}

}  // namespace

// Edge clock hook used by the ECLKSYNCB model
extern "C" int tb_clock_register(const char* path) { return harness_instance ? harness_instance->register_clock(path) : -1; }
extern "C" int tb_clock_lost(int id) { return harness_instance && id >= 0 && harness_instance->right_clock_lost(id); }

int main(int argc, char** argv) {
    Options options;
    for (int i = 1; i < argc; ++i) {
        std::string arg = argv[i];
        if (arg.rfind("+case=", 0) == 0) options.case_path = arg.substr(6);
        else if (arg.rfind("+trace=", 0) == 0) options.trace_path = arg.substr(7);
        else if (arg.rfind("+flip_expected_word=", 0) == 0) options.flip_word = std::stol(arg.substr(20));
        else if (arg == "+verbose") options.verbose = true;
        else if (arg.rfind("+flip_statistics=", 0) == 0) options.flip_statistics = arg.substr(17);
        else if (arg.rfind("+plant_host=", 0) == 0) options.plant_host = arg.substr(12);
        else if (arg == "+keep_going") options.keep_going = options.verbose = true;
    }
    if (options.case_path.empty()) {
        std::fprintf(stderr, "usage: %s +case=FILE [+trace=FILE.fst] [+verbose] [+keep_going] [+flip_expected_word=N]\n",
                     argv[0]);
        return 2;
    }

    auto context = std::make_unique<VerilatedContext>();
    context->commandArgs(argc, argv);
    if (std::getenv("TB_SCOPES")) {
        Vanalyzer_top probe(context.get(), "analyzer_top");
        for (const auto& [name, scope] : *context->scopeNameMap()) {
            std::printf("scope %s:", name);
            if (scope->varsp()) for (const auto& [var, props] : *scope->varsp()) std::printf(" %s", var);
            std::printf("\n");
        }
        return 0;
    }
    try {
        Harness harness(options, context.get());
        harness_instance = &harness;
        int status = harness.run();
        harness_instance = nullptr;
        return status;
    } catch (const std::exception& error) {
        std::printf("tb: FAIL %s: %s\n", options.case_path.c_str(), error.what());
        return 1;
    }
}
