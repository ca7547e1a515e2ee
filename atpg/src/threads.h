// Work split over threads by index
#pragma once
#include <atomic>
#include <functional>
#include <thread>
#include <vector>

// Calls work(index, thread) for every index below count. Results must be
// stored by index, so the outcome never depends on the thread schedule.
inline void parallel_for(int count, int threads, const std::function<void(int, int)> &work)
{
    if (threads <= 1 || count <= 1) {
        for (int i = 0; i < count; i++)
            work(i, 0);
        return;
    }
    std::atomic<int> next{0};
    std::vector<std::thread> pool;
    for (int t = 0; t < threads; t++)
        pool.emplace_back([&, t] {
            for (;;) {
                int i = next.fetch_add(1);
                if (i >= count)
                    return;
                work(i, t);
            }
        });
    for (auto &thread : pool)
        thread.join();
}
