library (zoom_engine_SS) {
}
