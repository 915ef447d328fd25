#include "statistics_probe.hpp"

#include <cstdio>
#include <cstdlib>
#include <cstring>

#include "verilated.h"
#include "verilated_syms.h"

namespace tb {

namespace {

// Core cycles from the end of a merge or commit to the compare, which covers
// the last RAM writes in their pipelines
constexpr int settle_cycles = 8;

const VerilatedScope* find_scope(VerilatedContext* context, const std::string& suffix) {
    for (const auto& [name, scope] : *context->scopeNameMap()) {
        std::string text = name;
        if (text.size() >= suffix.size() && text.compare(text.size() - suffix.size(), suffix.size(), suffix) == 0) return scope;
    }
    return nullptr;
}

const void* find_variable(VerilatedContext* context, const std::string& scope_suffix, const char* variable) {
    const VerilatedScope* scope = find_scope(context, scope_suffix);
    if (!scope) return nullptr;
    const VerilatedVar* var = scope->varFind(variable);
    return var ? var->datap() : nullptr;
}

std::string microseconds(uint64_t time_ps) {
    char text[32];
    std::snprintf(text, sizeof text, "%.3f us", static_cast<double>(time_ps) * 1e-6);
    return text;
}

}  // namespace

StatisticsProbe::StatisticsProbe(VerilatedContext* context, const samodel::Case& settings, bool enabled)
    : context_(context), enabled_(enabled) {
    merging_ = static_cast<const uint8_t*>(find_variable(context, ".stats.histogram", "merging"));
    active_copy_ = static_cast<const uint8_t*>(find_variable(context, ".stats.histogram", "active_copy"));
    writing_tail_ = static_cast<const uint8_t*>(find_variable(context, ".stats.error_vector", "writing_tail"));
    latest_copy_ = static_cast<const uint8_t*>(find_variable(context, ".stats.error_vector", "latest_copy"));
    bool all = merging_ && active_copy_ && writing_tail_ && latest_copy_;
    for (unsigned copy = 0; copy < 2; ++copy)
        for (unsigned plane = 0; plane < 2; ++plane)
            for (unsigned slice = 0; slice < 5; ++slice) {
                std::string path = std::string(".stats.histogram.plane_") + (plane ? "y" : "x") + ".copies[" +
                                   std::to_string(copy) + "].copy.rams[" + std::to_string(slice) + "].slice";
                copy_slices_[copy][plane][slice] = static_cast<const uint8_t*>(find_variable(context, path, "memory"));
                all = all && copy_slices_[copy][plane][slice];
            }
    for (unsigned plane = 0; plane < 2; ++plane) {
        std::string path = ".stats.error_vector.planes[" + std::to_string(plane) + "].sums_ram";
        sums_[plane] = static_cast<const uint64_t*>(find_variable(context, path, "memory"));
        all = all && sums_[plane];
    }
    present_ = all;
    if (present_ && enabled_) expected_ = samodel::stats::case_statistics(settings);
    first_pass_ = static_cast<unsigned>(expected_.size());
}

const void* StatisticsProbe::variable(const std::string& scope_suffix, const char* name) const {
    return find_variable(context_, scope_suffix, name);
}

uint32_t StatisticsProbe::bin(unsigned copy, unsigned plane, unsigned word) const {
    uint32_t value = 0;
    for (unsigned slice = 0; slice < 5; ++slice) value |= uint32_t(copy_slices_[copy][plane][slice][word] & 0xF) << (4 * slice);
    return value & 0x3FFFF;
}

uint64_t StatisticsProbe::sum_word(unsigned copy, unsigned plane, unsigned word) const {
    return sums_[plane][copy * 256 + word] & 0xFFFFFFFFull;
}

void StatisticsProbe::compare_histograms(uint64_t time_ps) {
    unsigned active = *active_copy_ & 1;
    if (merges_ > expected_.size()) {
        fail("histogram merge " + std::to_string(merges_) + " at " + microseconds(time_ps) + ", the model commits only " +
             std::to_string(expected_.size()) + " blocks");
        return;
    }
    auto block = expected_[merges_ - 1];
    if (plant_ == "histogram") block.y.histogram[64 * 40 + 24] += 1;
    model_histograms_.merge(block.x.histogram, block.y.histogram, block.index);
    if (model_histograms_.active() != active) {
        fail("histogram active copy is " + std::to_string(active) + " at " + microseconds(time_ps) + ", the model's is " +
             std::to_string(model_histograms_.active()));
        return;
    }
    unsigned wrong = 0;
    std::string first;
    for (unsigned copy = 0; copy < 2; ++copy)
        for (unsigned plane = 0; plane < 2; ++plane)
            for (unsigned w = 0; w < samodel::stats::bins; ++w) {
                uint32_t got = bin(copy, plane, w), want = model_histograms_.copy(copy, plane)[w];
                ++bins_compared_;
                if (got == want) continue;
                if (wrong++ == 0) {
                    char text[200];
                    std::snprintf(text, sizeof text, "copy %u (%s) %s bin %u (row %u, column %u): expected %u, got %u", copy,
                                  copy == active ? "active" : "held", plane ? "Y" : "X", w, w / 64, w % 64, want, got);
                    first = text;
                }
            }
    if (wrong && std::getenv("TB_STATS_DEBUG")) {
        for (unsigned plane = 0; plane < 2; ++plane) {
            uint64_t got_total = 0, want_total = 0;
            for (unsigned w = 0; w < samodel::stats::bins; ++w) {
                got_total += bin(active, plane, w);
                want_total += model_histograms_.copy(active, plane)[w];
            }
            std::printf("stats debug: %s totals: RTL %llu, model %llu\n", plane ? "Y" : "X",
                        static_cast<unsigned long long>(got_total), static_cast<unsigned long long>(want_total));
            unsigned shown = 0;
            for (unsigned w = 0; w < samodel::stats::bins && shown < 12; ++w) {
                uint32_t got = bin(active, plane, w), want = model_histograms_.copy(active, plane)[w];
                if (got != want) {
                    std::printf("stats debug:   bin %u (%u, %u): RTL %u, model %u\n", w, w / 64, w % 64, got, want);
                    ++shown;
                }
            }
        }
    }
    if (wrong)
        fail("histograms after merge " + std::to_string(merges_) + " (block index " + std::to_string(block.index) + ") at " +
             microseconds(time_ps) + ": " + std::to_string(wrong) + " bins differ, first " + first);
}

void StatisticsProbe::compare_sums(uint64_t time_ps) {
    if (commits_ > expected_.size()) {
        fail("error-vector commit " + std::to_string(commits_) + " at " + microseconds(time_ps) + ", the model commits only " +
             std::to_string(expected_.size()) + " blocks");
        return;
    }
    auto block = expected_[commits_ - 1];
    if (plant_ == "sums") block.x.points[5].sum_q += 1;
    model_sums_.commit(block.x.points, block.y.points, block.index);
    std::vector<uint32_t> snapshot = model_sums_.snapshot();
    unsigned latest = *latest_copy_ & 1;
    unsigned wrong = 0;
    std::string first;
    static const char* values[5] = {"count", "sum of eI", "sum of eQ", "sum of eI^2", "sum of eQ^2"};
    for (unsigned plane = 0; plane < 2; ++plane)
        for (unsigned w = 0; w < 160; ++w) {
            uint32_t got = static_cast<uint32_t>(sum_word(latest, plane, w)), want = snapshot[4 + 160 * plane + w];
            ++words_compared_;
            if (got == want) continue;
            if (wrong++ == 0) {
                char text[200];
                std::snprintf(text, sizeof text, "%s point %u %s (%s word): expected 0x%08x, got 0x%08x", plane ? "Y" : "X",
                              w / 10, values[(w % 10) / 2], (w & 1) ? "high" : "low", want, got);
                first = text;
            }
        }
    if (wrong)
        fail("error-vector sums after commit " + std::to_string(commits_) + " (block index " + std::to_string(block.index) +
             ") at " + microseconds(time_ps) + ": " + std::to_string(wrong) + " words differ, first " + first);
}

void StatisticsProbe::core_cycle(uint64_t time_ps) {
    if (!present_ || !enabled_) return;
    uint8_t merging = *merging_ & 1, tail = *writing_tail_ & 1;
    if (last_merging_ && !merging) {
        ++merges_;
        histogram_due_ = settle_cycles;
    }
    if (last_tail_ && !tail) {
        ++commits_;
        sums_due_ = settle_cycles;
    }
    last_merging_ = merging;
    last_tail_ = tail;
    uint8_t active = *active_copy_ & 1;
    if (active != last_active_) model_histograms_.swap();
    last_active_ = active;
    if (histogram_due_ >= 0 && histogram_due_-- == 0) compare_histograms(time_ps);
    if (sums_due_ >= 0 && sums_due_-- == 0) compare_sums(time_ps);
}

void StatisticsProbe::finish() {
    if (!present_ || !enabled_) return;
    if (merges_ != expected_.size())
        fail("histograms merged " + std::to_string(merges_) + " blocks, the model commits " + std::to_string(expected_.size()));
    if (commits_ != expected_.size())
        fail("error vectors committed " + std::to_string(commits_) + " blocks, the model commits " +
             std::to_string(expected_.size()));
}

}  // namespace tb
