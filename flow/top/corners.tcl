# slow and fast corners, each with the engine's view of that corner
define_corners slow fast
foreach {scene corner view} [list slow SS $engine_lib fast FF $engine_fast_lib] {
  read_corner_libraries $corner $scene
  read_liberty -corner $scene $view
}
