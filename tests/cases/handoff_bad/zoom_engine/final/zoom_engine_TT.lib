library (zoom_engine_TT) {
}
