library (case) {
}
