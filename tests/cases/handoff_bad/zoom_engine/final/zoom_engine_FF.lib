library (zoom_engine_FF) {
}
