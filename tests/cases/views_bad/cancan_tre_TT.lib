library (cancan_tre_TT) {
}
