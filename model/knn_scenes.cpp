#include "scene.h"

#include <algorithm>
#include <cstdio>
#include <fstream>

using namespace knn;

namespace {

bool valid_point(const ScenePoint& point)
{
    RawPoint raw = raw_point(point);
    int32_t value;
    return convert_coordinate(raw.x, value) && convert_coordinate(raw.y, value) && convert_coordinate(raw.z, value);
}

// fills every port of the query scan to 16,384 slots by repeating its own valid points from slot 0
void fill_query_scan(GeneratedScene& scene)
{
    for (auto& port : scene.query) {
        std::vector<ScenePoint> valid;
        for (const ScenePoint& point : port)
            if (valid_point(point))
                valid.push_back(point);
        if (valid.empty())
            continue;
        size_t slots = std::min(valid.size(), static_cast<size_t>(port_slots));
        for (size_t i = 0; slots < static_cast<size_t>(port_slots); i++, slots++)
            port.push_back(valid[i % valid.size()]);
    }
}

}

int main(int argc, char** argv)
{
    bool full_scan = argc > 1 && std::string(argv[1]) == "--full-scan";
    if (full_scan) {
        argc--;
        argv++;
    }
    if (argc < 3) {
        std::fprintf(stderr, "usage: knn_scenes [--full-scan] table output-folder [scene ...]\n");
        return 2;
    }
    std::string table = argv[1];
    std::string folder = argv[2];

    std::vector<SceneSpec> specs;
    std::string error;
    if (!read_scene_table(table, specs, error)) {
        std::fprintf(stderr, "knn_scenes: %s\n", error.c_str());
        return 1;
    }

    int written = 0;
    for (const SceneSpec& spec : specs) {
        bool wanted = argc == 3;
        for (int i = 3; i < argc; i++)
            wanted |= spec.name == argv[i];
        if (!wanted)
            continue;

        GeneratedScene scene;
        if (!generate_scene(spec, scene, error)) {
            std::fprintf(stderr, "knn_scenes: %s\n", error.c_str());
            return 1;
        }
        if (full_scan)
            fill_query_scan(scene);
        std::string path = folder + "/" + spec.name + (full_scan ? "_full" : "") + ".scn";
        std::ofstream output(path);
        write_scene_scenario(output, scene, "scenes.txt");
        output.close();
        if (!output) {
            std::fprintf(stderr, "knn_scenes: cannot write %s\n", path.c_str());
            return 1;
        }
        std::printf("%-16s keyframe %5zu + %5zu, query %5zu + %5zu points\n", spec.name.c_str(),
                    scene.keyframe[0].size(), scene.keyframe[1].size(), scene.query[0].size(), scene.query[1].size());
        written++;
    }
    if (written == 0) {
        std::fprintf(stderr, "knn_scenes: no scene selected\n");
        return 1;
    }
    return 0;
}
