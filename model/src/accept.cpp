#include "accept.hpp"

#include <algorithm>
#include <atomic>
#include <chrono>
#include <cmath>
#include <condition_variable>
#include <cstdarg>
#include <cstdio>
#include <ctime>
#include <deque>
#include <filesystem>
#include <fstream>
#include <functional>
#include <iostream>
#include <mutex>
#include <sstream>
#include <thread>

#include "samodel/samodel.hpp"

using namespace samodel;

namespace {

constexpr double two_pi = 6.283185307179586476925;
constexpr double f_units = 16777216.0;  // F units per turn per symbol

struct Options {
    unsigned threads = 12;
    std::string out = "runs";
    std::string cases = "tests/cases";
    std::string commit = "unknown";
    std::string date;
    bool quick = false;
    std::vector<double> esn0;  // operating points given, no search
};

struct Operating {
    std::string name;  // file-name part
    std::string title;
    bool qam16;
    bool differential;
    double esn0_db = 0.0;
};

// Results of one block of a case: both receivers on both polarizations
struct BlockRun {
    unsigned block = 0;
    unsigned symbols = 0;
    double frequency = 0.0;
    std::vector<InjectedSlip> slips;
    std::array<PolarizationResult, 2> fixed;
    std::array<PolarizationResult, 2> reference;
    std::array<PolarizationResult, 2> per_symbol;  // float receiver with the per-symbol search
    std::array<double, 2> reference_frequency{};
};

// Stimulus runs in this thread and work(block) in a pool of workers, each
// with its own state from make_state()
template <typename MakeState, typename Work>
void for_each_block(const Case& c, unsigned threads, bool keep_phase, MakeState make_state, Work work) {
    std::deque<BlockStimulus> queue;
    std::mutex mutex;
    std::condition_variable ready, space;
    bool done = false;
    const size_t depth = 2 * threads;

    auto worker = [&] {
        auto state = make_state();
        for (;;) {
            BlockStimulus block;
            {
                std::unique_lock<std::mutex> lock(mutex);
                ready.wait(lock, [&] { return !queue.empty() || done; });
                if (queue.empty()) return;
                block = std::move(queue.front());
                queue.pop_front();
            }
            space.notify_one();
            work(state, block);
        }
    };

    std::vector<std::thread> pool;
    unsigned workers = std::max(1u, threads > 1 ? threads - 1 : 1);
    for (unsigned t = 0; t < workers; ++t) pool.emplace_back(worker);

    Stimulus stimulus(c);
    stimulus.keep_phase(keep_phase);
    BlockStimulus block;
    while (stimulus.next(block)) {
        std::unique_lock<std::mutex> lock(mutex);
        space.wait(lock, [&] { return queue.size() < depth; });
        queue.push_back(block);
        ready.notify_one();
    }
    {
        std::lock_guard<std::mutex> lock(mutex);
        done = true;
    }
    ready.notify_all();
    for (auto& t : pool) t.join();
}

struct Receivers {
    FixedReceiver fixed;
    FloatReceiver reference, per_symbol;
};

std::vector<BlockRun> run_case(const Case& c, unsigned threads, bool with_reference) {
    std::vector<BlockRun> runs(c.blocks);
    auto make_state = [&] {
        return Receivers{FixedReceiver(c.mode), FloatReceiver(c.mode),
                         FloatReceiver(c.mode, FloatReceiver::Search::per_symbol_squared)};
    };
    for_each_block(c, threads, false, make_state, [&](Receivers& receivers, const BlockStimulus& block) {
        BlockRun& run = runs[block.block];
        run.block = block.block;
        run.symbols = static_cast<unsigned>(block.x.size());
        run.frequency = block.frequency;
        run.slips = block.slips;
        for (unsigned pol = 0; pol < 2; ++pol) {
            const std::vector<IQ>& symbols = pol ? block.y : block.x;
            run.fixed[pol] = receivers.fixed.run(symbols);
            if (with_reference) {
                run.reference[pol] = receivers.reference.run(symbols);
                run.per_symbol[pol] = receivers.per_symbol.run(symbols);
                run.reference_frequency[pol] = FloatReceiver::estimate_frequency(symbols, c.mode.qam16);
            }
        }
    });
    return runs;
}

// Bit and error totals; a block counts only when neither polarization
// overflowed its slip queue, as the analyzer commits it
struct Tally {
    uint64_t bits = 0, errors = 0;
    uint64_t raw_bits = 0, raw_errors = 0;
    unsigned voided = 0;
};

bool committed(const std::array<PolarizationResult, 2>& r) { return !r[0].slip_overflow && !r[1].slip_overflow; }

// Error of F against the true offset, in F units
double frequency_error(int32_t word, double frequency) { return word - frequency * f_units; }
double rad_per_symbol(double f_units_error) { return f_units_error / f_units * two_pi; }

// An estimate further off than half a lag-64 turn (2^15 units) has unwrapped wrongly
bool estimate_failed(const BlockRun& run, unsigned pol) {
    return std::fabs(frequency_error(run.fixed[pol].frequency_word, run.frequency)) >= 32768.0;
}
bool reference_failed(const BlockRun& run, unsigned pol) {
    return std::fabs((run.reference_frequency[pol] - run.frequency) * f_units) >= 32768.0;
}
bool estimates_good(const BlockRun& run, bool with_reference) {
    for (unsigned pol = 0; pol < 2; ++pol)
        if (estimate_failed(run, pol) || (with_reference && reference_failed(run, pol))) return false;
    return true;
}

// A tributary that locked to a wrong stream runs at about 50% errors and
// raises its sync-lost flag
bool sync_lost(const std::array<PolarizationResult, 2>& r) {
    for (const auto& pol : r)
        for (const auto& t : pol.tributary)
            if (t.sync_lost) return true;
    return false;
}

enum class Blocks { committed, good_estimates, clean_acquisition };

bool keep_block(const BlockRun& run, Blocks which, bool with_reference) {
    if (which == Blocks::committed) return true;
    if (!estimates_good(run, with_reference)) return false;
    if (which == Blocks::good_estimates) return true;
    return !sync_lost(run.fixed) && !(with_reference && sync_lost(run.reference));
}

using Receiver = std::array<PolarizationResult, 2> BlockRun::*;

Tally tally(const std::vector<BlockRun>& runs, bool reference, Blocks which = Blocks::committed,
            bool with_reference = false, Receiver float_receiver = &BlockRun::reference) {
    Tally t;
    for (const auto& run : runs) {
        const auto& r = reference ? run.*float_receiver : run.fixed;
        uint64_t bits = r[0].total_bits() + r[1].total_bits();
        uint64_t errors = r[0].total_errors() + r[1].total_errors();
        t.raw_bits += bits;
        t.raw_errors += errors;
        bool keep = committed(r) && keep_block(run, which, with_reference);
        if (keep) {
            t.bits += bits;
            t.errors += errors;
        } else {
            ++t.voided;
        }
    }
    return t;
}

double ratio_of(const std::vector<BlockRun>& runs, const std::vector<unsigned>& pick, Blocks which,
                Receiver float_receiver = &BlockRun::reference) {
    uint64_t bits_f = 0, errors_f = 0, bits_r = 0, errors_r = 0;
    for (unsigned index : pick) {
        const BlockRun& run = runs[index];
        if (!keep_block(run, which, true)) continue;
        if (committed(run.fixed)) {
            bits_f += run.fixed[0].total_bits() + run.fixed[1].total_bits();
            errors_f += run.fixed[0].total_errors() + run.fixed[1].total_errors();
        }
        const auto& r = run.*float_receiver;
        if (committed(r)) {
            bits_r += r[0].total_bits() + r[1].total_bits();
            errors_r += r[0].total_errors() + r[1].total_errors();
        }
    }
    if (!errors_r || !bits_f) return NAN;
    return (static_cast<double>(errors_f) / bits_f) / (static_cast<double>(errors_r) / bits_r);
}

// Paired bootstrap over blocks, 2,000 resamples, percentile interval
std::pair<double, double> ratio_interval(const std::vector<BlockRun>& runs, Blocks which,
                                         Receiver float_receiver = &BlockRun::reference) {
    Random random(2024);
    std::vector<double> ratios;
    std::vector<unsigned> pick(runs.size());
    for (int n = 0; n < 2000; ++n) {
        for (auto& p : pick) p = static_cast<unsigned>(random.below(runs.size()));
        double r = ratio_of(runs, pick, which, float_receiver);
        if (std::isfinite(r)) ratios.push_back(r);
    }
    if (ratios.empty()) return {NAN, NAN};
    std::sort(ratios.begin(), ratios.end());
    return {ratios[static_cast<size_t>(0.025 * (ratios.size() - 1))], ratios[static_cast<size_t>(0.975 * (ratios.size() - 1))]};
}

Case base_case(const Operating& op, uint64_t seed, unsigned blocks) {
    Case c;
    c.seed = seed;
    c.blocks = blocks;
    c.mode.qam16 = op.qam16;
    c.mode.differential = op.differential;
    c.esn0_db = op.esn0_db;
    c.linewidth = 1e-5;
    return c;
}

// Frequency offsets drawn per block over +-0.02 turn per symbol, none below 1e-4
void vary_frequency(Case& c, uint64_t seed) {
    Random random(seed);
    for (unsigned b = 0; b < c.blocks; ++b) {
        double f = 0.0001 + 0.0199 * random.uniform();
        if (random.below(2)) f = -f;
        if (b == 0)
            c.freq_offset = f;
        else
            c.freq_offset_from_block[b] = f;
    }
}

std::string write_case(const Options& options, const std::string& file, const Case& c, const std::string& what) {
    std::filesystem::create_directories(options.cases);
    std::string path = options.cases + "/" + file;
    std::ofstream out(path);
    out << "# Generated by samodel accept (" << what << "); regenerate rather than edit\n" << format_case(c);
    if (!out) throw std::runtime_error("cannot write " + path);
    return path;
}

Case reload(const std::string& path) { return load_case(path); }

std::string format(const char* pattern, ...) __attribute__((format(printf, 1, 2)));
std::string format(const char* pattern, ...) {
    char buffer[1024];
    va_list args;
    va_start(args, pattern);
    std::vsnprintf(buffer, sizeof buffer, pattern, args);
    va_end(args);
    return buffer;
}

double percentile(std::vector<double> values, double p) {
    if (values.empty()) return NAN;
    std::sort(values.begin(), values.end());
    return values[static_cast<size_t>(std::ceil(p * values.size())) - (p > 0 ? 1 : 0)];
}

// Wilson interval of a proportion
std::pair<double, double> wilson(uint64_t hits, uint64_t trials) {
    if (!trials) return {NAN, NAN};
    double z = 1.959964, n = static_cast<double>(trials), p = hits / n;
    double centre = (p + z * z / (2 * n)) / (1 + z * z / n);
    double half = z * std::sqrt(p * (1 - p) / n + z * z / (4 * n * n)) / (1 + z * z / n);
    return {centre - half, centre + half};
}

class Record {
public:
    void line(const std::string& text = "") { text_ += text + "\n"; }
    const std::string& text() const { return text_; }

private:
    std::string text_;
};

// Es/N0 search: bisection on the committed BER of the fixed receiver
struct Probe {
    double esn0;
    double ber;
    uint64_t errors;
    unsigned voided;
};

double find_operating_point(Operating& op, const Options& options, std::vector<Probe>& probes) {
    double low = op.qam16 ? 12.0 : 6.0, high = op.qam16 ? 22.0 : 14.0;
    unsigned blocks = options.quick ? 6 : 32;
    for (int step = 0; step < 8; ++step) {
        double middle = 0.5 * (low + high);
        Operating probe = op;
        probe.esn0_db = std::round(middle * 100.0) / 100.0;
        Case c = base_case(probe, 9000 + static_cast<uint64_t>(step), blocks);
        vary_frequency(c, 77 + static_cast<uint64_t>(step));
        std::vector<BlockRun> runs = run_case(c, options.threads, false);
        Tally t = tally(runs, false, Blocks::clean_acquisition);
        double ber = t.bits ? static_cast<double>(t.errors) / t.bits : 1.0;
        probes.push_back({probe.esn0_db, ber, t.errors, t.voided});
        if (ber > 1e-3)
            low = middle;
        else
            high = middle;
    }
    return std::round(50.0 * (low + high)) / 100.0;
}

struct SlipTrial {
    unsigned block;
    unsigned pol;
    InjectedSlip slip;
    int category;  // 0 first 256 symbols, 1 middle, 2 last 1,024
    bool before_lock;
    bool found;
    bool step_right;
    bool in_failed_block;
    bool in_sync_lost_block;
    long delay;  // declaration minus injection, -1 when not found within 16
};

}  // namespace

int accept_main(const std::vector<std::string>& args) {
    Options options;
    for (size_t n = 0; n < args.size(); ++n) {
        auto value = [&]() -> std::string {
            if (n + 1 >= args.size()) throw std::runtime_error("missing value after " + args[n]);
            return args[++n];
        };
        if (args[n] == "--threads")
            options.threads = static_cast<unsigned>(std::stoul(value()));
        else if (args[n] == "--out")
            options.out = value();
        else if (args[n] == "--cases")
            options.cases = value();
        else if (args[n] == "--commit")
            options.commit = value();
        else if (args[n] == "--date")
            options.date = value();
        else if (args[n] == "--quick")
            options.quick = true;
        else if (args[n] == "--esn0") {
            std::istringstream list(value());
            for (std::string item; std::getline(list, item, ',');) options.esn0.push_back(std::stod(item));
            if (options.esn0.size() != 3) throw std::runtime_error("--esn0 takes three values (16-QAM differential, 16-QAM non-differential, QPSK)");
        }
        else
            throw std::runtime_error("unknown accept option " + args[n]);
    }
    options.threads = std::max(1u, std::min(options.threads, 12u));
    if (options.date.empty()) {
        std::time_t now = std::time(nullptr);
        char text[16];
        std::strftime(text, sizeof text, "%Y-%m-%d", std::gmtime(&now));
        options.date = text;
    }
    // A second run on the same day gets its own record (accept-<date>b.md, ...)
    std::string record_name = options.date;
    for (char suffix = 'b'; std::filesystem::exists(options.out + "/accept-" + record_name + ".md"); ++suffix) {
        if (suffix > 'z') throw std::runtime_error("too many acceptance records for " + options.date);
        record_name = options.date + suffix;
    }
    auto started = std::chrono::steady_clock::now();
    auto progress = [&](const std::string& what) {
        double seconds = std::chrono::duration<double>(std::chrono::steady_clock::now() - started).count();
        std::fprintf(stderr, "[%6.0f s] %s\n", seconds, what.c_str());
    };

    std::vector<Operating> modes = {{"qam16_diff", "16-QAM differential", true, true},
                                    {"qam16_nondiff", "16-QAM non-differential", true, false},
                                    {"qpsk_diff", "QPSK differential", false, true}};
    const unsigned ber_blocks = options.quick ? 12 : 800;
    const unsigned slip_blocks = options.quick ? 12 : 400;
    const unsigned uniform_blocks = options.quick ? 12 : 1200;
    const unsigned clean_blocks = options.quick ? 12 : 1526;  // 10^8 symbols of both polarizations

    Record record;
    bool all_met = true;
    std::vector<std::string> targets;  // summary rows

    // operating points
    std::vector<std::vector<Probe>> probes(modes.size());
    for (size_t m = 0; m < modes.size(); ++m) {
        modes[m].esn0_db = options.esn0.empty() ? find_operating_point(modes[m], options, probes[m]) : options.esn0[m];
        progress(modes[m].title + format(": operating point %.2f dB", modes[m].esn0_db));
    }

    // (a) BER, fixed against float, and (d) frequency estimates
    struct BerResult {
        Tally fixed, reference, fixed_good, reference_good, fixed_clean, reference_clean;
        Tally per_symbol, per_symbol_good;
        double ratio, ratio_good, ratio_clean, ratio_per_symbol, ratio_per_symbol_good;
        std::pair<double, double> interval, interval_good, interval_clean, interval_per_symbol,
            interval_per_symbol_good;
        unsigned wrong_locks = 0, wrong_locks_reference = 0;
        std::vector<double> f_error, f_error_good, f_error_reference;
        unsigned failed = 0, failed_reference = 0, estimates = 0;
        unsigned false_slips = 0;
    };
    std::vector<BerResult> ber(modes.size());
    std::vector<std::vector<BlockRun>> ber_runs(modes.size());
    for (size_t m = 0; m < modes.size(); ++m) {
        Case c = base_case(modes[m], 1000 + m, ber_blocks);
        vary_frequency(c, 2000 + m);
        std::string path = write_case(options, "accept_ber_" + modes[m].name + ".case", c,
                                      "fixed against float receiver BER at the operating point");
        std::vector<BlockRun> runs = run_case(reload(path), options.threads, true);
        BerResult& r = ber[m];
        r.fixed = tally(runs, false);
        r.reference = tally(runs, true);
        std::vector<unsigned> all(runs.size());
        for (unsigned i = 0; i < runs.size(); ++i) all[i] = i;
        r.ratio = ratio_of(runs, all, Blocks::committed);
        r.interval = ratio_interval(runs, Blocks::committed);
        r.fixed_good = tally(runs, false, Blocks::good_estimates, true);
        r.reference_good = tally(runs, true, Blocks::good_estimates, true);
        r.ratio_good = ratio_of(runs, all, Blocks::good_estimates);
        r.interval_good = ratio_interval(runs, Blocks::good_estimates);
        r.fixed_clean = tally(runs, false, Blocks::clean_acquisition, true);
        r.reference_clean = tally(runs, true, Blocks::clean_acquisition, true);
        r.ratio_clean = ratio_of(runs, all, Blocks::clean_acquisition);
        r.interval_clean = ratio_interval(runs, Blocks::clean_acquisition);
        r.per_symbol = tally(runs, true, Blocks::committed, false, &BlockRun::per_symbol);
        r.per_symbol_good = tally(runs, true, Blocks::good_estimates, true, &BlockRun::per_symbol);
        r.ratio_per_symbol = ratio_of(runs, all, Blocks::committed, &BlockRun::per_symbol);
        r.interval_per_symbol = ratio_interval(runs, Blocks::committed, &BlockRun::per_symbol);
        r.ratio_per_symbol_good = ratio_of(runs, all, Blocks::good_estimates, &BlockRun::per_symbol);
        r.interval_per_symbol_good = ratio_interval(runs, Blocks::good_estimates, &BlockRun::per_symbol);
        for (const auto& run : runs) {
            if (!estimates_good(run, true)) continue;
            for (unsigned pol = 0; pol < 2; ++pol)
                for (unsigned t = 0; t < 4; ++t) {
                    r.wrong_locks += run.fixed[pol].tributary[t].sync_lost;
                    r.wrong_locks_reference += run.reference[pol].tributary[t].sync_lost;
                }
        }
        for (const auto& run : runs)
            for (unsigned pol = 0; pol < 2; ++pol) {
                double e = frequency_error(run.fixed[pol].frequency_word, run.frequency);
                double e_reference = (run.reference_frequency[pol] - run.frequency) * f_units;
                r.f_error.push_back(e);
                r.f_error_reference.push_back(e_reference);
                ++r.estimates;
                if (std::fabs(e) >= 32768.0)
                    ++r.failed;
                else
                    r.f_error_good.push_back(e);
                if (std::fabs(e_reference) >= 32768.0) ++r.failed_reference;
                r.false_slips += static_cast<unsigned>(run.fixed[pol].slips.size());
            }
        ber_runs[m] = std::move(runs);
        progress(modes[m].title + format(": BER ratio %.4f, %.4f against the per-symbol search", r.ratio,
                                         r.ratio_per_symbol));
    }

    // (d) control: the same estimator without phase noise
    std::vector<double> control_rms(modes.size()), control_max(modes.size());
    std::vector<unsigned> control_failed(modes.size()), control_count(modes.size());
    for (size_t m = 0; m < modes.size(); ++m) {
        Case c = base_case(modes[m], 3000 + m, options.quick ? 12 : 400);
        c.linewidth = 0.0;
        vary_frequency(c, 4000 + m);
        std::string path = write_case(options, "accept_frequency_" + modes[m].name + ".case", c,
                                      "frequency estimate without phase noise");
        std::vector<BlockRun> runs = run_case(reload(path), options.threads, false);
        double sum = 0.0, worst = 0.0;
        unsigned good = 0;
        for (const auto& run : runs)
            for (unsigned pol = 0; pol < 2; ++pol) {
                double e = frequency_error(run.fixed[pol].frequency_word, run.frequency);
                ++control_count[m];
                if (std::fabs(e) >= 32768.0) {
                    ++control_failed[m];
                    continue;
                }
                sum += e * e;
                ++good;
                worst = std::max(worst, std::fabs(e));
            }
        control_rms[m] = good ? std::sqrt(sum / good) : NAN;
        control_max[m] = worst;
        progress(modes[m].title + ": frequency control run");
    }

    // (b) injected slips, in two placements: one slip per block in each of
    // four spans (the first 256 symbols among them), and one slip per block
    // drawn uniformly over the whole block
    struct SlipResult {
        std::vector<SlipTrial> trials;
        unsigned injected = 0;
        unsigned false_slips = 0;
        unsigned failed_estimates = 0;
        unsigned blocks = 0;
    };
    auto score_slips = [&](const Case& c, const std::vector<BlockRun>& runs) {
        SlipResult result;
        result.injected = static_cast<unsigned>(c.slips.size());
        result.blocks = c.blocks;
        for (const auto& run : runs) {
            for (unsigned pol = 0; pol < 2; ++pol) {
                const PolarizationResult& r = run.fixed[pol];
                bool failed = estimate_failed(run, pol);
                result.failed_estimates += failed;
                std::vector<bool> used(r.slips.size(), false);
                for (const auto& injected : run.slips) {
                    if (injected.polarization && *injected.polarization != pol) continue;
                    bool lost = false;
                    for (const auto& t : r.tributary) lost = lost || t.sync_lost;
                    SlipTrial trial{run.block, pol, injected, 1, false, false, false, failed, lost, -1};
                    trial.category = injected.symbol < 256 ? 0 : injected.symbol >= run.symbols - 1024 ? 2 : 1;
                    trial.before_lock = r.quadrant_lock < 0 || static_cast<long>(injected.symbol) <= r.quadrant_lock;
                    for (size_t s = 0; s < r.slips.size(); ++s) {
                        long distance = static_cast<long>(r.slips[s].k0) - static_cast<long>(injected.symbol);
                        if (used[s] || distance < -16 || distance > 16) continue;
                        used[s] = true;
                        trial.delay = static_cast<long>(r.slips[s].declared) - static_cast<long>(injected.symbol);
                        trial.step_right = r.slips[s].step == (static_cast<unsigned>(injected.quarters) & 3u);
                        trial.found = trial.delay <= 256;
                        break;
                    }
                    result.trials.push_back(trial);
                }
                for (size_t s = 0; s < r.slips.size(); ++s) result.false_slips += !used[s];
            }
        }
        return result;
    };
    const std::vector<size_t> slip_modes = {0, 1, 2};
    std::vector<SlipResult> slips(modes.size()), uniform_slips(modes.size());
    for (size_t m : slip_modes) {
        Case c = base_case(modes[m], 5000 + m, slip_blocks);
        vary_frequency(c, 6000 + m);
        Random random(7000 + m);
        const unsigned n = c.block_symbols;
        for (unsigned b = 0; b < c.blocks; ++b) {
            auto quarters = [&] { return static_cast<int>(1 + random.below(3)); };
            c.slips.push_back({b, static_cast<unsigned>(random.below(256)), quarters()});
            unsigned middle_span = (n - 1024 - 2048 - 2048) / 2;
            unsigned first_middle = 2048 + static_cast<unsigned>(random.below(middle_span));
            unsigned second_middle = first_middle + 2048 + static_cast<unsigned>(random.below(middle_span));
            c.slips.push_back({b, first_middle, quarters()});
            c.slips.push_back({b, second_middle, quarters()});
            c.slips.push_back({b, n - 1024 + static_cast<unsigned>(random.below(1024)), quarters()});
        }
        std::string path = write_case(options, "accept_slips_" + modes[m].name + ".case", c,
                                      "injected slips at the operating point");
        slips[m] = score_slips(c, run_case(reload(path), options.threads, false));
        progress(modes[m].title + ": slip run");
    }
    for (size_t m : slip_modes) {
        Case c = base_case(modes[m], 5100 + m, uniform_blocks);
        vary_frequency(c, 6100 + m);
        Random random(7100 + m);
        for (unsigned b = 0; b < c.blocks; ++b) {
            unsigned symbol = static_cast<unsigned>(random.below(c.block_symbols));
            c.slips.push_back({b, symbol, static_cast<int>(1 + random.below(3))});
        }
        std::string path = write_case(options, "accept_slips_uniform_" + modes[m].name + ".case", c,
                                      "one slip per block placed uniformly, at the operating point");
        uniform_slips[m] = score_slips(c, run_case(reload(path), options.threads, false));
        progress(modes[m].title + ": uniform slip run");
    }

    // (c) false slips in clean symbols
    struct CleanResult {
        uint64_t symbols = 0;
        unsigned false_slips = 0, false_slips_good = 0, false_slips_clean = 0, failed = 0, voided = 0,
                 blocks_with_slips = 0, sync_lost = 0;
    };
    std::vector<CleanResult> clean(modes.size());
    for (size_t m = 0; m < modes.size(); ++m) {
        Case c = base_case(modes[m], 8000 + m, clean_blocks);
        vary_frequency(c, 8500 + m);
        std::string path = write_case(options, "accept_clean_" + modes[m].name + ".case", c,
                                      "false slips in clean symbols at the operating point");
        std::vector<BlockRun> runs = run_case(reload(path), options.threads, false);
        CleanResult& r = clean[m];
        for (const auto& run : runs) {
            r.symbols += run.symbols;
            r.voided += !committed(run.fixed);
            bool any = false;
            for (unsigned pol = 0; pol < 2; ++pol) {
                bool failed = estimate_failed(run, pol);
                r.failed += failed;
                r.false_slips += static_cast<unsigned>(run.fixed[pol].slips.size());
                bool lost = false;
                for (const auto& t : run.fixed[pol].tributary) lost = lost || t.sync_lost;
                r.sync_lost += lost && !failed;
                if (!failed) r.false_slips_good += static_cast<unsigned>(run.fixed[pol].slips.size());
                if (!failed && !lost) r.false_slips_clean += static_cast<unsigned>(run.fixed[pol].slips.size());
                any = any || !run.fixed[pol].slips.empty();
            }
            r.blocks_with_slips += any;
        }
        progress(modes[m].title + ": clean run");
    }

    // (e) unwrap margin: the clean stimuli at a lower Es/N0, with the unwrap's
    // quarter turn compared with the channel's carrier phase
    struct MarginResult {
        size_t mode = 0;
        double below = 0.0;
        unsigned blocks = 0;
        uint64_t symbols = 0;
        unsigned failed = 0;
        uint64_t slips_failed = 0, slips_good = 0;
        unsigned declared_good = 0;
        double margin = INFINITY;
        std::vector<std::string> slip_blocks;
    };
    const unsigned margin_blocks = options.quick ? 6 : 763, margin_blocks_short = options.quick ? 6 : 300;
    auto margin_row = [](size_t mode, double below, unsigned blocks) {
        MarginResult r;
        r.mode = mode;
        r.below = below;
        r.blocks = blocks;
        return r;
    };
    std::vector<MarginResult> margins = {
        margin_row(0, 2.0, margin_blocks), margin_row(0, 3.0, margin_blocks), margin_row(0, 3.5, margin_blocks_short),
        margin_row(1, 2.0, margin_blocks), margin_row(1, 3.0, margin_blocks), margin_row(2, 2.0, margin_blocks),
        margin_row(2, 2.5, margin_blocks_short), margin_row(2, 3.0, margin_blocks)};
    for (MarginResult& result : margins) {
        Case c = reload(options.cases + "/accept_clean_" + modes[result.mode].name + ".case");
        c.esn0_db = std::round((modes[result.mode].esn0_db - result.below) * 100.0) / 100.0;
        c.blocks = std::min(c.blocks, result.blocks);
        std::mutex mutex;
        for_each_block(c, options.threads, true, [&] { return FixedReceiver(c.mode); },
                       [&](FixedReceiver& receiver, const BlockStimulus& block) {
            size_t n = block.x.size();
            for (unsigned pol = 0; pol < 2; ++pol) {
                BlockTrace trace;
                PolarizationResult r = receiver.run(pol ? block.y : block.x, &trace);
                bool failed = std::fabs(frequency_error(r.frequency_word, block.frequency)) >= 32768.0;
                uint64_t changes = 0;
                double block_margin = INFINITY;
                int previous = 0;
                for (size_t k = 0; k < n; ++k) {
                    const SymbolTrace& st = trace.symbols[k];
                    double carrier = block.phase[k] - r.frequency_word * static_cast<double>(k) / f_units;
                    double d = st.bh / 64.0 + st.q / 4.0 - carrier;
                    d -= std::floor(d);
                    int quarter = static_cast<int>(std::lround(d * 4.0)) & 3;
                    if (k > 0 && quarter != previous) ++changes;
                    previous = quarter;

                    // smallest sum at least 5 phases from the chosen one, over the sums' spread
                    unsigned low = ~0u, high = 0, far = ~0u;
                    for (int b = 0; b < 16; ++b) {
                        low = std::min<unsigned>(low, st.window[b]);
                        high = std::max<unsigned>(high, st.window[b]);
                        int distance = std::abs(b - static_cast<int>(st.bh));
                        if (std::min(distance, 16 - distance) >= 5) far = std::min<unsigned>(far, st.window[b]);
                    }
                    if (high > low) block_margin = std::min(block_margin, static_cast<double>(far - low) / (high - low));
                }
                std::lock_guard<std::mutex> lock(mutex);
                result.symbols += n;
                if (failed) {
                    ++result.failed;
                    result.slips_failed += changes;
                } else {
                    result.slips_good += changes;
                    result.declared_good += static_cast<unsigned>(r.slips.size());
                    result.margin = std::min(result.margin, block_margin);
                    if (changes)
                        result.slip_blocks.push_back(format("block %u %c: %llu, %zu declared", block.block, pol ? 'Y' : 'X',
                                                            static_cast<unsigned long long>(changes), r.slips.size()));
                }
            }
        });
        progress(modes[result.mode].title + format(": unwrap margin at %.1f dB below", result.below));
    }

    // record
    record.line("# Model acceptance run, " + record_name);
    record.line();
    record.line("This run was made by `make accept` (`samodel accept`) on the model at commit " + options.commit +
                ". Every block is 65,536 symbols, the linewidth-symbol product is 10^-5 and the frequency offset of each "
                "block is drawn uniformly from 10^-4 to 0.02 turn per symbol with a random sign. The stimuli are the "
                "`tests/cases/accept_*.case` files written by the same run. BER counts every tributary of both "
                "polarizations. As in the analyzer, a block whose slip queue overflowed (void cause 14) adds no bits "
                "or errors; the raw figures that include such blocks are given too.");
    record.line();

    record.line("## Operating points");
    record.line();
    record.line("The Es/N0 for a BER of 10^-3 was found by bisection on the fixed receiver's BER over the blocks "
                "whose frequency estimates did not fail and in which no tributary lost sync (see below), with " +
                std::to_string(options.quick ? 6 : 32) + " blocks per probe.");
    record.line();
    record.line("| Mode | Es/N0 (dB) | Probes (Es/N0: BER, blocks left out) |");
    record.line("|---|---|---|");
    for (size_t m = 0; m < modes.size(); ++m) {
        std::string text;
        for (const auto& p : probes[m]) text += format("%.2f: %.2e, %u; ", p.esn0, p.ber, p.voided);
        record.line(format("| %s | %.2f | %s |", modes[m].title.c_str(), modes[m].esn0_db, text.c_str()));
    }
    record.line();

    record.line("## BER of the fixed receiver against the float receiver");
    record.line();
    record.line("Both receivers decode the same int8 symbols with the same algorithm (one phase per core cycle, L1 "
                "distance). The interval is a 95% paired bootstrap over blocks. Target: the ratio within 10% of 1.");
    record.line();
    record.line("| Mode | Blocks | Bits (fixed) | Errors fixed | Errors float | BER fixed | BER float | Ratio | 95% interval | Voided fixed/float | Met |");
    record.line("|---|---|---|---|---|---|---|---|---|---|---|");
    for (size_t m = 0; m < modes.size(); ++m) {
        const BerResult& r = ber[m];
        bool met = std::isfinite(r.interval.first) && r.interval.first >= 0.9 && r.interval.second <= 1.1;
        all_met = all_met && met;
        targets.push_back(format("| BER ratio within 10%%, %s | %.4f (%.4f to %.4f) | %s |", modes[m].title.c_str(),
                                 r.ratio, r.interval.first, r.interval.second, met ? "yes" : "no"));
        record.line(format("| %s | %u | %llu | %llu | %llu | %.3e | %.3e | %.4f | %.4f to %.4f | %u/%u | %s |",
                           modes[m].title.c_str(), ber_blocks, static_cast<unsigned long long>(r.fixed.bits),
                           static_cast<unsigned long long>(r.fixed.errors),
                           static_cast<unsigned long long>(r.reference.errors),
                           static_cast<double>(r.fixed.errors) / r.fixed.bits,
                           static_cast<double>(r.reference.errors) / r.reference.bits, r.ratio, r.interval.first,
                           r.interval.second, r.fixed.voided, r.reference.voided, met ? "yes" : "no"));
    }
    record.line();
    auto subset = [&](const char* heading, auto member_fixed, auto member_reference, auto member_ratio,
                      auto member_interval) {
        record.line(heading);
        record.line();
        record.line("| Mode | Blocks kept | Bits | Errors fixed | Errors float | BER fixed | BER float | Ratio | 95% interval |");
        record.line("|---|---|---|---|---|---|---|---|---|");
        for (size_t m = 0; m < modes.size(); ++m) {
            const BerResult& r = ber[m];
            const Tally& f = r.*member_fixed;
            const Tally& g = r.*member_reference;
            record.line(format("| %s | %u | %llu | %llu | %llu | %.3e | %.3e | %.4f | %.4f to %.4f |",
                               modes[m].title.c_str(), ber_blocks - f.voided, static_cast<unsigned long long>(f.bits),
                               static_cast<unsigned long long>(f.errors), static_cast<unsigned long long>(g.errors),
                               static_cast<double>(f.errors) / f.bits, static_cast<double>(g.errors) / g.bits,
                               r.*member_ratio, (r.*member_interval).first, (r.*member_interval).second));
        }
        record.line();
    };
    subset("The same comparison over the blocks in which neither receiver's frequency estimate failed on either "
           "polarization:",
           &BerResult::fixed_good, &BerResult::reference_good, &BerResult::ratio_good, &BerResult::interval_good);
    subset("And over the blocks that also have no tributary with its sync-lost flag set in either receiver (a "
           "checker locked to a wrong stream):",
           &BerResult::fixed_clean, &BerResult::reference_clean, &BerResult::ratio_clean, &BerResult::interval_clean);
    record.line("| Mode | Tributaries with sync lost in blocks with good estimates, fixed | float |");
    record.line("|---|---|---|");
    for (size_t m = 0; m < modes.size(); ++m)
        record.line(format("| %s | %u | %u |", modes[m].title.c_str(), ber[m].wrong_locks, ber[m].wrong_locks_reference));
    record.line();
    record.line("Raw figures, every block included:");
    record.line();
    record.line("| Mode | Bits | Errors fixed | Errors float | BER fixed | BER float |");
    record.line("|---|---|---|---|---|---|");
    for (size_t m = 0; m < modes.size(); ++m) {
        const BerResult& r = ber[m];
        record.line(format("| %s | %llu | %llu | %llu | %.3e | %.3e |", modes[m].title.c_str(),
                           static_cast<unsigned long long>(r.fixed.raw_bits),
                           static_cast<unsigned long long>(r.fixed.raw_errors),
                           static_cast<unsigned long long>(r.reference.raw_errors),
                           static_cast<double>(r.fixed.raw_errors) / r.fixed.raw_bits,
                           static_cast<double>(r.reference.raw_errors) / r.reference.raw_bits));
    }
    record.line();

    record.line("## BER against the float receiver with the per-symbol search");
    record.line();
    record.line("A second float receiver runs the phase search that the design used before one phase per core cycle: "
                "the clipped squared distance, one chosen phase and one unwrap step per symbol, and a window of 64 "
                "symbols centred on each symbol (`FloatReceiver::Search::per_symbol_squared`). It decodes the same "
                "symbols with the same estimator, so this ratio includes the cost of the per-cycle search and the L1 "
                "distance. Target: the ratio within 10% of 1.");
    record.line();
    record.line("| Mode | Errors fixed | Errors float, per symbol | BER float, per symbol | Ratio | 95% interval | Ratio, good estimates | 95% interval | Voided float | Met |");
    record.line("|---|---|---|---|---|---|---|---|---|---|");
    for (size_t m = 0; m < modes.size(); ++m) {
        const BerResult& r = ber[m];
        bool met = std::isfinite(r.interval_per_symbol.first) && r.interval_per_symbol.first >= 0.9 &&
                   r.interval_per_symbol.second <= 1.1;
        all_met = all_met && met;
        targets.push_back(format("| BER ratio within 10%% of the per-symbol float receiver, %s | %.4f (%.4f to %.4f) | %s |",
                                 modes[m].title.c_str(), r.ratio_per_symbol, r.interval_per_symbol.first,
                                 r.interval_per_symbol.second, met ? "yes" : "no"));
        record.line(format("| %s | %llu | %llu | %.3e | %.4f | %.4f to %.4f | %.4f | %.4f to %.4f | %u | %s |",
                           modes[m].title.c_str(), static_cast<unsigned long long>(r.fixed.errors),
                           static_cast<unsigned long long>(r.per_symbol.errors),
                           static_cast<double>(r.per_symbol.errors) / r.per_symbol.bits, r.ratio_per_symbol,
                           r.interval_per_symbol.first, r.interval_per_symbol.second, r.ratio_per_symbol_good,
                           r.interval_per_symbol_good.first, r.interval_per_symbol_good.second, r.per_symbol.voided,
                           met ? "yes" : "no"));
    }
    record.line();

    record.line("## Injected slips");
    record.line();
    record.line("Slips of 1 to 3 quarter turns are injected in two placements. In the first, each block carries four "
                "slips: one in its first 256 symbols, two in the middle at least 2,048 symbols apart, and one in its "
                "last 1,024 symbols. In the second, each block carries one slip at a symbol drawn uniformly over the "
                "whole block. A slip turns both polarizations, and each polarization's chain is scored on its own, so "
                "every injected slip gives two trials. A trial is found when a slip is declared with k0 within 16 "
                "symbols of the injected symbol and no more than 256 symbols after it. Slips at or before the "
                "quadrant lock kq cannot be seen by design and are listed apart. A block whose frequency estimate "
                "unwrapped wrongly (see below) is counted in every figure and its trials are also listed apart.");
    record.line();
    static const char* category_names[] = {"first 256 symbols", "middle", "last 1,024 symbols"};
    struct SlipSummary {
        uint64_t trials = 0, before_lock = 0, found = 0, found_after = 0;
    };
    auto slip_table = [&](const std::vector<SlipResult>& results) {
        std::vector<SlipSummary> summary(modes.size());
        record.line("| Mode | Category | Trials | Found | Fraction | 95% interval | Delay p50 | p99 | max | Wrong step |");
        record.line("|---|---|---|---|---|---|---|---|---|---|");
        for (size_t m : slip_modes) {
            const SlipResult& r = results[m];
            auto row = [&](const std::string& name, const std::function<bool(const SlipTrial&)>& keep) {
                uint64_t trials = 0, found = 0, wrong = 0;
                std::vector<double> delays;
                for (const auto& t : r.trials) {
                    if (!keep(t)) continue;
                    ++trials;
                    found += t.found;
                    if (t.delay >= 0) {
                        delays.push_back(static_cast<double>(t.delay));
                        wrong += !t.step_right;
                    }
                }
                auto interval = wilson(found, trials);
                record.line(format("| %s | %s | %llu | %llu | %.4f | %.4f to %.4f | %.0f | %.0f | %.0f | %llu |",
                                   modes[m].title.c_str(), name.c_str(), static_cast<unsigned long long>(trials),
                                   static_cast<unsigned long long>(found),
                                   trials ? static_cast<double>(found) / trials : NAN, interval.first,
                                   interval.second, percentile(delays, 0.5), percentile(delays, 0.99),
                                   delays.empty() ? NAN : *std::max_element(delays.begin(), delays.end()),
                                   static_cast<unsigned long long>(wrong)));
            };
            for (int category = 0; category < 3; ++category)
                row(category_names[category], [&](const SlipTrial& t) { return t.category == category && !t.before_lock; });
            row("at or before kq (missed by design)", [](const SlipTrial& t) { return t.before_lock; });
            row("in blocks with a failed estimate", [](const SlipTrial& t) { return t.in_failed_block && !t.before_lock; });
            row("in blocks with a tributary that lost sync", [](const SlipTrial& t) {
                return t.in_sync_lost_block && !t.in_failed_block && !t.before_lock;
            });
            row("after kq, good estimate, no sync lost", [](const SlipTrial& t) {
                return !t.in_sync_lost_block && !t.in_failed_block && !t.before_lock;
            });
            row("all after kq", [](const SlipTrial& t) { return !t.before_lock; });
            row("all, kq slips included", [](const SlipTrial&) { return true; });
            record.line(format("| %s | false slips (no injected slip within 16) | %u | | | | | | | |",
                               modes[m].title.c_str(), r.false_slips));
            SlipSummary& sum = summary[m];
            for (const auto& t : r.trials) {
                ++sum.trials;
                sum.before_lock += t.before_lock;
                sum.found += t.found;
                sum.found_after += t.found && !t.before_lock;
            }
        }
        record.line();
        for (size_t m : slip_modes)
            record.line(format("%s: %u slips injected in %u blocks, %u of %u estimates failed.", modes[m].title.c_str(),
                               results[m].injected, results[m].blocks, results[m].failed_estimates,
                               2 * results[m].blocks));
        record.line();
        return summary;
    };
    record.line("### Four slips per block, one in the first 256 symbols");
    record.line();
    std::vector<SlipSummary> spans = slip_table(slips);
    record.line("### One slip per block, placed uniformly");
    record.line();
    std::vector<SlipSummary> uniform = slip_table(uniform_slips);

    record.line("### Found over every injected slip");
    record.line();
    record.line("A slip at or before kq is missed whatever its size, so the fraction over every injected slip is lower "
                "than the fraction after kq by about the share of slips that fall there.");
    record.line();
    record.line("| Mode | Placement | Trials | At or before kq | Found | Fraction after kq | Fraction of all | 95% interval of all |");
    record.line("|---|---|---|---|---|---|---|---|");
    for (size_t m : slip_modes) {
        for (int placement = 0; placement < 2; ++placement) {
            const SlipSummary& sum = placement ? uniform[m] : spans[m];
            uint64_t after = sum.trials - sum.before_lock;
            double fraction_after = after ? static_cast<double>(sum.found_after) / after : 0.0;
            double fraction_all = sum.trials ? static_cast<double>(sum.found) / sum.trials : 0.0;
            auto interval = wilson(sum.found, sum.trials);
            record.line(format("| %s | %s | %llu | %llu | %llu | %.4f | %.4f | %.4f to %.4f |", modes[m].title.c_str(),
                               placement ? "uniform" : "four spans", static_cast<unsigned long long>(sum.trials),
                               static_cast<unsigned long long>(sum.before_lock),
                               static_cast<unsigned long long>(sum.found), fraction_after, fraction_all,
                               interval.first, interval.second));
            if (placement == 0) {
                all_met = all_met && fraction_after >= 0.99;
                targets.push_back(format("| 99%% of slips after kq found within 256 symbols, four spans, %s | %.4f | %s |",
                                         modes[m].title.c_str(), fraction_after, fraction_after >= 0.99 ? "yes" : "no"));
            } else {
                bool met = sum.trials > 0 && fraction_all >= 0.99;
                all_met = all_met && met;
                targets.push_back(format("| 99%% of all injected slips found within 256 symbols, uniform, %s | %.4f | %s |",
                                         modes[m].title.c_str(), fraction_all, met ? "yes" : "no"));
            }
        }
    }
    record.line();

    record.line("## False slips in clean symbols");
    record.line();
    record.line("No slips are injected. Target: no declared slip in 10^8 symbols. Failed estimates and sync-lost "
                "tributaries are counted per polarization and block.");
    record.line();
    record.line("| Mode | Symbols (each X and Y) | False slips | Blocks with a slip | Voided blocks | Failed estimates | Sync lost, good estimate | False slips, good estimate | False slips, good estimate and no sync lost | Met |");
    record.line("|---|---|---|---|---|---|---|---|---|---|");
    for (size_t m = 0; m < modes.size(); ++m) {
        const CleanResult& r = clean[m];
        bool met = r.false_slips == 0 && r.symbols >= 100000000ull;
        all_met = all_met && met;
        targets.push_back(format("| No false slip in 10^8 symbols, %s | %u | %s |", modes[m].title.c_str(),
                                 r.false_slips, met ? "yes" : "no"));
        record.line(format("| %s | %llu | %u | %u | %u | %u | %u | %u | %u | %s |", modes[m].title.c_str(),
                           static_cast<unsigned long long>(r.symbols), r.false_slips, r.blocks_with_slips, r.voided,
                           r.failed, r.sync_lost, r.false_slips_good, r.false_slips_clean, met ? "yes" : "no"));
    }
    record.line();

    record.line("## Unwrap margin");
    record.line();
    record.line("The clean stimuli are run again at a lower Es/N0 (their first blocks only, the same symbols apart from "
                "the noise level). At every symbol the unwrap's estimate F k + bh/64 + q/4 turn is compared with the "
                "channel's carrier phase, and a change of the quarter turn between them is an unwrap slip, whether "
                "or not the detector declares it. A block whose frequency estimate failed cannot be followed by any "
                "phase search, so its slips are given apart. The window margin is the smallest window sum at least "
                "5 test phases from the chosen one, minus the smallest sum, over the spread of the 16 sums, at the "
                "worst symbol of all blocks with a good estimate. No target applies.");
    record.line();
    record.line("| Mode | Es/N0 (dB) | Below the operating point (dB) | Symbols (X and Y) | Failed estimates | Unwrap slips in those blocks | Unwrap slips with a good estimate | Declared slips with a good estimate | Window margin |");
    record.line("|---|---|---|---|---|---|---|---|---|");
    for (const MarginResult& r : margins) {
        std::string where;
        for (const auto& text : r.slip_blocks) where += (where.empty() ? " (" : "; ") + text;
        if (!where.empty()) where += ")";
        record.line(format("| %s | %.2f | %.1f | %llu | %u | %llu | %llu%s | %u | %.3f |", modes[r.mode].title.c_str(),
                           std::round((modes[r.mode].esn0_db - r.below) * 100.0) / 100.0, r.below,
                           static_cast<unsigned long long>(r.symbols), r.failed,
                           static_cast<unsigned long long>(r.slips_failed), static_cast<unsigned long long>(r.slips_good),
                           where.c_str(), r.declared_good, r.margin));
    }
    record.line();

    record.line("## Frequency estimate");
    record.line();
    record.line("The error is F minus the true offset. An estimate that is off by 2^15 units (half a lag-64 turn) or "
                "more has resolved a lag ambiguity wrongly and is counted as failed; the rms and maximum are taken over "
                "the others. The phase noise itself moves the apparent offset over the 1,440 estimator symbols, so a "
                "control run without phase noise isolates the estimator.");
    record.line();
    record.line("| Mode | Run | Estimates | Failed (fixed) | Failed (float) | rms (rad/symbol) | max (rad/symbol) |");
    record.line("|---|---|---|---|---|---|---|");
    for (size_t m = 0; m < modes.size(); ++m) {
        const BerResult& r = ber[m];
        double sum = 0.0, worst = 0.0;
        for (double e : r.f_error_good) {
            sum += e * e;
            worst = std::max(worst, std::fabs(e));
        }
        double rms = r.f_error_good.empty() ? NAN : std::sqrt(sum / r.f_error_good.size());
        record.line(format("| %s | BER run, linewidth 1e-5 | %u | %u | %u | %.2e | %.2e |", modes[m].title.c_str(),
                           r.estimates, r.failed, r.failed_reference, rad_per_symbol(rms), rad_per_symbol(worst)));
        record.line(format("| %s | control, linewidth 0 | %u | %u | | %.2e | %.2e |", modes[m].title.c_str(),
                           control_count[m], control_failed[m], rad_per_symbol(control_rms[m]),
                           rad_per_symbol(control_max[m])));
        if (r.failed || control_failed[m]) all_met = false;
        targets.push_back(format("| Every frequency estimate resolved, %s | %u of %u failed | %s |", modes[m].title.c_str(),
                                 r.failed + control_failed[m], r.estimates + control_count[m],
                                 r.failed || control_failed[m] ? "no" : "yes"));
    }
    record.line();
    record.line("## Targets");
    record.line();
    record.line("| Target | Measured | Met |");
    record.line("|---|---|---|");
    for (const auto& row : targets) record.line(row);
    record.line();
    record.line(std::string("Overall: ") + (all_met ? "every target met." : "at least one target missed."));

    std::filesystem::create_directories(options.out);
    std::string path = options.out + "/accept-" + record_name + ".md";
    std::ofstream out(path);
    out << record.text();
    if (!out) throw std::runtime_error("cannot write " + path);
    std::cout << record.text();
    progress("record written to " + path);
    return all_met ? 0 : 3;
}
